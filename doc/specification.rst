Specification
=============

nyeri-csc is the charge-sharing corrector and energy binner of one
photon-counting CT detector module. The die takes digitized hits (pixel, time
stamp, peak amplitude) for the module's 2,048 pixels from the module's
front-end readout chips. A photon absorbed near a pixel boundary spreads its
charge over neighbouring pixels, each of which reports a hit with part of the
energy, so that one photon would be counted several times and in too low an
energy bin. The effect is described in "From inverse error function to
resolution enhancement: hardware-efficient virtual subdivision in single
photon counting detectors", section 2.

The die groups the hits of one photon into a cluster, takes the photon's
charge as the largest 2x2 sum of the cluster, and counts the photon once, in
one of eight energy bins, in the pixel that took the most charge. This is the
digital form of the 2x2 charge summing and the single-winner arbitration of
"High-rate, high-resolution single photon X-ray imaging: Medipix4, a large
4-side buttable pixel readout chip with high granularity and spectroscopic
capabilities", section 3.1, applied here to the digitized amplitudes rather
than in the analog front end. Counts of one view collect in one of two banks
while the other bank is drained on a 256-bit AXI4-Stream.

The design is built in ASAP7 for a 900 MHz core clock. What you see at the
ports and registers, cycle by cycle, is specified in the `interface document
<interface.rst>`__. This document specifies how the design produces it: the
units and their rules, the pipeline, clocks, floorplan and respin readiness.
Rules and numbers that you can check at the ports are given in the interface
document, and this document refers to them.

Organisation
------------

The module is 256 rows by 8 columns of pixels. Eight identical slices each
serve a strip of 32 rows by 8 columns (256 pixels). Slice s holds module rows
32s to 32s + 31, so slice 0 is the southmost and slice 7 the northmost.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Level
     - Top module
     - Contents
   * - Slice
     - ``csc_slice``
     - One slice, hardened once and placed eight times as ``u_slice0``
       (south) to ``u_slice7`` (north)
   * - Die
     - ``csc_die``
     - The eight slices, and the top logic in the west strip, the channels
       between slices and the east strip

Neighbouring slices trade the hits of their border rows. The halo runs from
north to south only: a slice copies its calibrated row-0 hits to
the slice below, which sees them as its row 32. The south slice of each
border is the authority for every cluster that holds such a hit, and tells
the north slice what to do with it. The top ties off the north inputs of
slice 7 and the south inputs of slice 0.

The parameter ``WINDOW_SLOTS`` sets the number of own slots in a slice's
cluster window, and 12 to 24 are accepted. The design is built with 18, the
count whose placed slice comes nearest the trial estimate (see Sizes). The
window W is at most 16 cycles, so the slots above the sixteenth are spare
capacity that full rate never needs. Stepping B is built with 16, the least
that W = 16 allows, to make room for its overflow store (Stepping B).

Slice data path
---------------

Hits flow from west to east through the units below. Every unit accepts one
hit or one closed cluster per cycle and never stalls, so a slice takes one
hit per cycle sustained (900 Mhit/s, or 7.2 Ghit/s for the die).

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Unit
     - Function
     - Memory
   * - Input register
     - Registers the hit stream from the top
     -
   * - Calibration
     - Reads the pixel's trim word and applies gain and offset
     - Trim, ``fakeram7_256x32``
   * - Halo and alignment
     - Copies row-0 hits south, delays own hits by 4 cycles
     -
   * - Cluster window
     - ``WINDOW_SLOTS`` own slots and 4 border slots
     -
   * - Close stage
     - Two lanes, each forming the charge, pile-up, winner and bin
     -
   * - Border decisions and pending ring
     - Sends decisions north, keeps the decisions from the south in a
       decision table, holds row-0 clusters until the south slice has
       decided
     - Ring, ``fakeregfile_128x64``
   * - Count queue and bin counter
     - Read-modify-write of one count per cycle with same-pixel forwarding
     - Banks 0 and 1, four ``fakeregfile_128x64`` each
   * - Drain and clear
     - Reads and zeroes the bank that is not counting, clears both banks
     - The banks
   * - Registers and register ring
     - Per-slice registers, ring word in and out
     -

Calibration
~~~~~~~~~~~

The trim memory holds one word per pixel, with the gain and offset laid out
as the ``TRIM`` register shows in the interface document. The hit's pixel
address is the read address, so every hit costs one read. The calibrated
amplitude is 14 bits wide and is computed as the interface document states.
Calibration takes 5 cycles from the input register to the calibrated
register.

The trim memory has a single port, which the hit path uses in every cycle
that carries a hit. The register path therefore reaches it only while
acquisition is stopped. You must write every trim word before the first
start, because the memory is not initialised.

Halo and alignment
~~~~~~~~~~~~~~~~~~

A calibrated row-0 hit is copied into the slice's ``south_halo_out``
register. It passes two channel flops at the top and the south slice's
``north_halo_in`` register, four registers in all, and enters the south
slice's window as a row-32 hit. Every slice delays its own calibrated hits
through four registers too. A halo copy therefore enters the south slice's
window in the same cycle as the original enters the north slice's window.

The arrival cycle of a hit is the cycle in which it enters the window, 9
cycles after the hit was in the slice's input register. Every slice counts
arrival cycles on its own, and all slices leave the core reset in the same
cycle, so an arrival cycle means the same cycle in both slices of a border.
``view_cut`` travels with the hits in the same way, so every slice changes
view in the same cycle and a halo copy carries the view bit of its original.

Cluster window
~~~~~~~~~~~~~~

A slot holds one cluster. Its first hit is the seed, and the slot covers the
3x3 neighbourhood centred on the seed. It keeps the nine calibrated
amplitudes, an occupancy mask, the seed's pixel and arrival cycle, the view
bit, and a pile-up flag. The seed's time stamp is stored as the low and the
high bound of the time-stamp tolerance around it. The coincidence window W
(``WINDOW``) is both the time-stamp tolerance and the life of a slot in
arrival cycles.

A hit that arrives in cycle t' with time stamp s' matches an open slot whose
seed arrived in cycle t with time stamp s when all of the following hold:

- The slot is still open, t' - t < W.
- The hit's pixel lies in the seed's 3x3 neighbourhood, so that its row and
  its column each differ from the seed's by at most 1.
- The time stamps lie within the window. The smaller of (s' - s) mod 4,096
  and (s - s') mod 4,096 is less than W.

In each cycle up to two hits arrive, the own hit and one halo hit. Each is
compared with every open slot, and the following rules decide where it goes:

1. A hit that matches one or more slots joins the oldest of them. Slots are
   ordered by the arrival cycle of their seed, and of an own slot and a
   border slot opened in the same cycle the own slot is the older.
2. A hit that joins a slot in which its pixel is already occupied sets the
   slot's pile-up flag and leaves the pixel's first amplitude in place.
3. An own hit that matches no slot opens a free own slot as its seed. A halo
   hit that matches no slot opens a free border slot. A halo hit that finds
   no free border slot is dropped, flagged in the next cycle and counted in
   ``HALO_DROPS``.
4. The own slot opened in a cycle is also a candidate for the halo hit of the
   same cycle, younger than every slot that was already open. An own hit and
   a halo hit of one cycle that match no open slot, but match each other,
   therefore form one cluster seeded on the own hit. The own hit is always
   the lower module pixel address of the two. When one of the two joins an
   open slot, the other joins or opens a slot on its own.
5. A cluster belongs to the view of its seed, also when later hits of the
   cluster arrive after a view cut.

A slot closes in cycle t + W. In that cycle it matches no hit, its contents go
to the close stage, and it can take a new seed. Match, priority pick and
claim finish in one cycle, because the next hit may join the slot that this
hit has just opened. The close cycle is found with W as it stands in that
cycle, so W must change only while acquisition is stopped. The registers
refuse a ``WINDOW`` write while running for that reason.

Own slots open at most one per cycle and live exactly W cycles, so no more
than W own slots are open at once and a slice keeps full rate for any W up to
``WINDOW_SLOTS``. This is why W may not exceed ``WINDOW_SLOTS``. Border slots
also open at most one per cycle, but only 4 exist, so a burst of halo hits
can exceed them. At uniform illumination row 0 holds 8 of a slice's 256
pixels, which gives about one halo hit in 32 cycles at full rate and, with
W = 16, half a border slot in use on average.

Hits merge only when they arrive within W cycles of their seed. A photon that
leaves charge in four pixels of one slice gives four hits on one stream, and
these arrive over at least four cycles. You therefore need W of at least 4
to keep a 2x2 photon in one cluster at one hit per cycle. With a smaller W
the photon is split into several clusters and counted more than once, each
time at a lower charge.

Close stage
~~~~~~~~~~~

The close stage has two lanes, one for own slots and one for border slots.
Each lane takes one closed slot per cycle, so a closed slot never waits.
A lane takes 3 cycles, and one of them holds only the winner compare (see
Respin readiness). The border unit registers the lane's result, the close
record, in the cycle after. For each closed cluster a lane finds the
following:

- The charge, the sum of the amplitudes of all hits of the cluster.
- Pile-up. The cluster is rejected as piled up when its pile-up flag is set,
  or when its occupied pixels do not all lie in one of the four 2x2 squares
  of the 3x3 neighbourhood that contain the seed.
- The winner, the occupied pixel with the largest calibrated amplitude. A tie
  goes to the lower module pixel address.
- The bin, from the charge and the slice's thresholds, as the interface
  document states.

The photon's charge is the largest of the four 2x2 sums that contain the
seed. The sum of all hits equals it whenever the cluster is counted or found
below ``T[0]``, because such a cluster fits one of those squares and that
square holds every hit. A cluster that does not fit is piled up and gets no
bin. The charge of a cluster that fits is at most 4 x 16,383 = 65,532 and
fits 16 bits.

A cluster that is piled up, or whose charge is below ``T[0]``, is rejected
and adds one to ``PILEUP`` or ``BELOW``. A cluster that is both adds to
``PILEUP`` only. Any other cluster is counted, with
one count request for its winner's pixel, in its bin, in the bank of its
view. Which slice issues the request for a cluster at a border is set by the
border rules below. ``PILEUP`` and ``BELOW`` count the records of both lanes,
so a rejected cluster at a border adds to the counter of every slice that
closes a copy of it.

Border decisions and the pending ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The south slice of each border is the authority, because it sees the north
slice's row 0 beside its own rows 30 and 31. For every cluster that holds a
halo hit, it sends one decision north on the lane on which the cluster
closed. The decision's key is the arrival cycle (low 6 bits) and column of
the cluster's first halo hit, and both slices saw that hit in the same
cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Decision
     - Sent for a cluster that
     - South slice
   * - free
     - holds only halo hits, whatever its result
     - counts nothing
   * - yours
     - holds an own hit, is counted, and has its winner in row 32
     - counts nothing, and sends the winner's column, the bin and the view
       bit of its own seed
   * - mine
     - holds an own hit and is not yours (its winner is an own pixel, or it
       is piled up or below ``T[0]``)
     - counts the cluster unless it is rejected

A yours decision carries the view of the south copy's seed, which can be
older than the view of the north copy.

The north slice decides alone every cluster that cannot reach the south
slice. A cluster that fits in a 2x2 square and holds a row-1 hit cannot hold a
hit south of row 0.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cluster closed by the north slice
     - North slice
   * - Holds no row-0 hit
     - Counts it unless it is rejected
   * - Holds hits in rows 0 and 1
     - Counts it unless it is rejected
   * - Holds only row-0 hits
     - Holds it in the pending ring, keyed by its first row-0 hit

A held entry keeps the north copy's own outcome (winner column and bin, or
rejected) and its view bit. Every such cluster is held, whatever its
outcome. Only own slots can hold a cluster of row-0 hits alone, and own slots
close at most one per cycle. The pending ring is written in every cycle, with
an empty word where nothing is held, and read back 4 cycles later, so every
entry returns in the cycle in which its key resolves and no stale word is
read.

Decisions from the south slice are written into a decision table of 32
entries, indexed by the low 5 bits of the key's arrival cycle. The key's
column is carried but not compared. A slice takes at most one halo hit per
cycle, so one arrival cycle names at most one first halo hit, and the cycle
alone identifies the key. A key resolves W + 8 cycles after its arrival
cycle. In that cycle the held entry with the key, if there is one, meets the
table entry with the key, and the table entry is freed:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Decision with the entry's key
     - Result
   * - mine
     - The entry is dropped
   * - yours
     - The entry is dropped (the decision was counted when it arrived)
   * - free
     - The entry's own outcome is counted
   * - none
     - The entry's own outcome is counted, and ``BORDER_ALONE`` is
       incremented

A yours decision is counted when it reaches the north slice's input
register, W + 7 cycles after its south seed entered the window: the
decision's pixel (row 0 and the decision's column) is counted in the
decision's bin and view, timed from that south seed. When its key resolves
it only drops the held entry, and one that finds no entry increments
``BORDER_UNMATCHED``. A free or mine decision that finds no entry is
discarded. Slice 0 has no south neighbour, so none of its held entries ever
finds a decision, and each is resolved alone.

The table below follows one key, which enters both slices' windows in cycle
k. The south copy of its cluster was seeded in some cycle a, no later than k
and no earlier than k - W + 1.

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Step
     - Cycle
   * - South copy in the south slice's record register
     - a + W + 4
   * - Decision in the south slice's ``north_dec_out`` register
     - a + W + 5
   * - Decision in the north slice's ``south_dec_in`` register, after one
       channel flop
     - a + W + 7
   * - Decision in the table
     - a + W + 8
   * - North copy, seeded on the key, in the north slice's record register
     - k + W + 4
   * - Key resolves: ring entry read back, table entry looked up and freed
     - k + W + 8
   * - Resolved count request in the urgent count queue
     - k + W + 10

Since a <= k, every decision is in the table by the cycle in which its key
resolves, and the latest one, from a = k, reaches the north slice's input
register one cycle before. A table entry holds its decision from k + 9 at
the earliest until it is freed at k + W + 8, no later than k + 24. The next
key with the same index arrives 32 cycles later, so it never finds the entry
in use.

Neighbouring slices must use the same W, because the resolution cycle and
the decision's arrival both depend on it. Set ``WINDOW`` to the same value
in every slice.

Border cases that differ from a single slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The border rules give the counts that one slice covering both sides would
give, except in the two cases below. The north slice does not see the south
slice's row 31, and the south slice does not see the north slice's row 1.
Rows here are module rows around one border: row 31 is the south slice's top
row, and rows 32 and 33 are the north slice's rows 0 and 1.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Case
     - Condition
     - Result
   * - Shared row-32 hit
     - A row-32 hit lies in a south cluster that holds a row-31 hit and in a
       north cluster that holds a row-33 hit.
     - Both clusters include the row-32 charge and both can be counted. A
       photon can be counted twice, or a count can land in another bin.
   * - Row 32 grouped differently
     - For some row-32 hit, the first row-32 hit of the cluster it joined
       arrived in a different cycle in the south slice than in the north
       slice. This needs a cluster seeded outside row 32 (row 31 in the
       south, row 33 in the north) before the first row-32 hit, which then
       closes while the other slice's cluster of the same row-32 hits is
       still open, and a further row-32 hit within W cycles of the earlier
       one.
     - A count can be lost, or land in another bin.

The result therefore equals that of one slice only where neither case
occurs. A photon whose hits fit in one
2x2 square and arrive within W cycles of its first hit, with no other hit
near it within W cycles, falls in neither case. It is counted exactly once,
in the view of its seed, at its winner pixel and bin. The shortest input
sequences of both cases are listed in the protocol models' description
(``model/README.rst``).

Count queue and bin counter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Count requests come from the own lane, the border lane, the resolution of
held entries, and the yours decisions as they arrive on the two decision
lanes. Up to five can arrive in one cycle. Over time there are no more of
them than the slice's own hits, because every counted photon holds at least
one own hit of the slice that counts it.

The requests wait in two queues. Resolutions and yours decisions go into the
urgent queue (8 entries, up to three a cycle), and the own and border lanes
into the lane queue (12 entries, up to two a cycle). Each queue keeps its
requests in order of arrival, which within one queue is also the order of
their last cycles. In every cycle the head with the earlier last cycle, the
urgent one on a tie, moves into the head register, and the head register
passes its request to the read-modify-write. The order among requests of
one cycle changes no count.

Each request carries the last cycle in which it may leave the head
register, 30 cycles after the arrival cycle of its seed (own and border
lanes, and the south seed of a yours decision) or of its key (resolutions).
A request that reaches the head register after that cycle is dropped, and so
is a request that finds its queue full. Both are counted in
``COUNT_DROPS``. Because of that last cycle, every write meets the latency
bound (see Latency).

At W = 16 a resolution is queued 5 cycles before its last cycle and a lane
request 10 cycles before it, so a resolution cannot wait behind lane
requests. A single queue served in order of arrival dropped three
resolutions in the bench run ``review``: with one own hit a cycle, four
held row-0 photons, twelve isolated photons and four border clusters won by
row-31 hits, requests of all three kinds arrive in the same five cycles. With
the two queues that run drops none, and the lane queue holds at most 9
requests. The sustained workload drops none.

Full rate is not lossless for every arrival pattern. A request is timed from
its seed, but the own hit that makes a border cluster count here can arrive
up to W - 1 cycles after the halo hit that seeded it, and a yours decision
is timed from a south seed up to W - 1 cycles older than its key. A request
can leave the queues only in a span that ends at its last cycle, 9 cycles
long for a lane request, 5 for a yours decision and 4 for a resolution at
W = 16. A stretch of L cycles can hold the spans of requests whose own hits
lie in L + W + D - 19 cycles, where D is the most that an own hit may lag
its seed (W - 1). The stretch can therefore be short of up to
E = 2W - 20 cycles of service, 12 at W = 16 and none at W of 10 or less.
The shortest loss takes 9 requests whose last cycles fall in 5 cycles (the
count model's trace ``count_load``).

A request that is already late still takes the head register for a cycle,
so once one request is late the queues stay behind for as long as requests
keep arriving at one a cycle. A burst of N requests loses at most N - 8 of
them, and some legal traffic loses exactly that many for every N of 9 or
more, so at W = 16 the loss of a burst is bounded only by its length. The
count model checks this bound for every legal traffic of up to 10 requests.
Each lost request is counted in ``COUNT_DROPS``, so a view that lost counts
can be recognized.

The bench run ``burst`` builds such traffic in slices 1, 3, 5 and 7, about
30 requests due in 15 cycles each, and 48 requests are dropped on this RTL.
The run is kept out of the sign-off bench as a listed miss. Traffic with
charge sharing as the reference documents describe it drops nothing: the
soak (``make soak``) counted 4,193,439 hits at W = 16 and 4,193,447 at
W = 8 over 128 views with no drop, which is 0 per million hits. Three
changes were judged against the loss, and none is lossless within the
latency bound:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Result
   * - Two requests a cycle when they go to different macros, with
       forwarding per macro
     - Built and run. The run ``burst`` drops 10 requests instead of 48 and
       the soak none. Cells grow by 184 um2 (5.0%), which needs a slice
       4.32 um wider than the fixed outline. Traffic in one macro still
       loses N - 8 in the model.
   * - A request issued 2 or 3 cycles earlier after the close
     - Model only. Still lossy (12 requests at a margin of 2), with the
       loss of a burst still unbounded. The latency table has no cycle to
       spare, and later last cycles would break the 44-cycle bound.
   * - Late requests leave their queue at once, without taking the head
       register
     - Model only. Still lossy (9 requests), but an overloaded stretch then
       loses at most E = 12 at W = 16. It needs a queue that can drop
       several entries in one cycle.

The frozen design is kept. The third change bounds the loss and is the
candidate for a later stepping.

Pixel p keeps its eight bins in one pair of macros of each bank, at address
p mod 128:

.. list-table::
   :header-rows: 1

   * - Pixels
     - Bins 0 to 3
     - Bins 4 to 7
   * - 0 to 127
     - Macro 0
     - Macro 1
   * - 128 to 255
     - Macro 2
     - Macro 3

Bin b lies in bits 16(b mod 4) + 15 to 16(b mod 4) of its word. A count
request reads the 128 bits of its pixel from the bank that its view bit
selects, increments the bin's 16-bit count, stopping at 65,535, and writes
the word back. The read is issued when the request leaves the queue, and the
write two cycles later. A read that meets a write to the same word in the
same cycle returns the old word. A request for the same pixel, bin and bank
as a write in flight therefore takes its value from the write issued in the
cycle its read data returns, or else from the write of the cycle before,
instead of from the macro (same-pixel forwarding). Requests for one bin in
consecutive cycles are then all counted. ``PHOTONS`` counts every write
issued, also one that finds its count already at 65,535.

A write is refused, and counted in ``COUNT_DROPS``, when the drain of its bank
has begun or while a clear runs. The drain counts as begun from the cycle in
which ``view_drain`` is in the slice's input register.

Views, drain and clear
~~~~~~~~~~~~~~~~~~~~~~

View k counts in bank k mod 2, and the view bit that travels with each hit is
that bank number. No ``view_cut`` marks view 0. It begins with the rise of
``view_run``, and the clear before it has set the slice's bank bit to 0. When
``view_cut`` reaches the slice, the slice counts the new view in the other
bank. When ``view_drain`` reaches it, the slice drains the bank that is not
counting. For each pixel in order it reads both words of the pixel's pair,
sends them as four 32-bit beats in the order that the interface document
gives, and writes each word back as zero after it has been read. The drain
uses the read and write ports of the draining bank only, and the count path
those of the counting bank, so the two never contend.

``view_clear`` empties the slice. It flushes the calibration pipeline, the
halo path, the window, the border state (decision table, pending ring and
decision registers) and the count queues and pipeline, aborts a drain in
progress, clears the status counters, and then writes zero to every address
of all eight count macros at once, one address per cycle, through their
write ports. The top sends it after every core reset and at every start, and
raises ``view_run`` only after the clear has ended, with the timing at the
slice ports that the interface document gives.

A stop ends the taking of hits at once. Clusters already in the window still
close and are counted in the bank of their view, so the view before the stop,
whose cut has already passed, is complete and is drained at its scheduled
time. The view that the stop cuts short is lost, and its bank is cleared
before it counts again. A stop that takes effect in the last cycle of a view
comes before the cut, so that view is lost too and is not drained. A stop
whose first untaken hit is in the first cycle of a view leaves the view
before it complete, and that view is cut and drained on schedule
(``eco/view_cut.patch``, which every die takes; ``rtl/``, release 1.0's
RTL, cut only while running).
``STATUS.draining`` at the top is 1 from every cut until its drain has ended,
and a start waits while it is 1, so a start never clears a bank that still
waits for its drain. A core reset loses both views and any drain.

Registers and the register ring
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice's registers sit in the core domain and are listed in the interface
document. ``WINDOW``, the thresholds and the trim memory change only while
acquisition is stopped. The top refuses writes of ``WINDOW`` and the
thresholds, every trim access and ``TRIM_FILL`` while ``CTRL.run`` is 1. The
slice refuses the same accesses while ``view_run`` is 1, which also covers a
word that is already on the ring when acquisition starts.

The top reaches the slice registers over the register ring, a word ring that
enters slice 0, passes one top flop between slices and returns to the top
from slice 7. The ring word is defined in the interface document, and only
one word is on the ring at a time. A read or write word that comes back to
the top without its done bit has found no slice, and the access completes
with PSLVERR. A trim fill is served by every slice in turn, each writing its
256 words before it passes the word on, so a fill takes about 8 x 256 cycles
plus the ring.

Latency
-------

The time from a hit at the die pins to its count write must stay within 44
cycles at W = 16, because the drain of a view starts at a fixed time after
the view cut. The longest path is a cluster that the north slice holds in the
pending ring and then counts itself, or counts on a yours decision. In the
table the key hit is at the die pins in cycle c.

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Step
     - Cycles
     - Done in cycle
   * - Top input retiming and slice input register
     - 3
     - c + 3
   * - Calibration (trim read, gain, offset, clamp)
     - 5
     - c + 8
   * - Halo alignment
     - 4
     - c + 12 (arrival)
   * - Window, a slot lives W cycles from its seed
     - W <= 16
     - c + 28
   * - Close stage and record register
     - 4
     - c + 32
   * - Pending ring, until the key resolves
     - 4
     - c + 36
   * - Resolution registered, request in the urgent queue
     - 2
     - c + 38
   * - Count queues and head register, until the request's last cycle
     - 4
     - c + 42
   * - Count read and increment, write issued
     - 2
     - c + 44
   * - Total, against the bound of 44
     - 44
     -

Every request leaves the queue by its last cycle, 30 cycles after the
arrival of the hit it is timed from, so its write is issued by c + 44 for
every W. A request of the own or border lane is timed from its seed and
enters the queue 5 cycles earlier than a resolution, with more time to wait.

A yours decision is timed from its south seed, which can have arrived up
to W - 1 cycles before the key, so it too meets the bound. Timed from its
key, it could be written after the drain of the seed's bank had begun when
the seed arrived in the last cycle of a view (`design review
<design_review.rst>`__, finding 13).

``DRAIN_LAG`` follows from the same figures. The cut reaches the slices'
input registers 3 cycles after the first hit of the new view was at the
pins, ``view_drain`` follows 48 cycles later, and the first beat needs
another 5 cycles to reach the output pins, 56 in all. The last hit of the old
view was at the pins one cycle before the cut, so by the bound its count
write is issued at most 40 cycles after the cut reached the slice. A write of
the old view is refused from cycle 48 on, which leaves 7 cycles spare.

``VIEW_PERIOD`` is at least 1,100 because a bank must be drained and zeroed
before it counts again. It counts again two cuts after it stopped, and its
drain writes its last word 48 + 1,024 = 1,072 cycles after the first of those
cuts reached the slice. The limit leaves 27 cycles before the next cut.

Top
---

The top logic lies in the west strip, the seven channels between slices and
the east strip.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Unit
     - Place
     - Function
   * - Input retiming
     - West strip
     - Two flops per hit bit (33 per slice, 528 in all), placed at the
       height of their slice
   * - Time base and view sequencer
     - West strip
     - ``TIME``, the clear, the view cut every ``VIEW_PERIOD`` cycles while
       running, the drain schedule, the view number, and ``view_run``,
       ``view_cut``, ``view_drain`` and ``view_clear``, sent to all slices
       through the same number of flops
   * - Channel retime flops
     - Channels
     - Two flops per halo bit, one per decision bit and one per ring bit in
       each channel
   * - Output packer
     - East strip
     - Registers the eight ``drain_*`` words into ``m_axis_tdata`` and
       drives ``m_axis_tvalid``, ``m_axis_tlast`` and ``m_axis_tuser``
   * - APB4 completer
     - West strip
     - Serves one access at a time on ``pclk`` and crosses it to the core
       domain
   * - Register ring ends and top registers
     - West strip
     - Core side of the crossing, top registers, ring launch and return
   * - Reset synchronizers
     - West strip
     - One for ``rst_n`` on ``clk``, one for ``presetn`` on ``pclk``

The sequencer runs a clear of fixed length after every core reset and at
every start. It sends ``view_clear`` a few cycles into that clear, so that
after a core reset the slices are already out of reset when it arrives, and
raises ``view_run`` only once the bank clear and the slice pipeline have
passed. The interface document gives these cycles at the slice ports.
``STATUS.draining`` is timed from the cut and falls 8 cycles after the last
beat has left the output ports.

APB and the clock-domain crossing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access crosses from ``pclk`` to ``clk`` with a four-phase handshake of two
levels. The APB side captures the address, write data and direction, then
raises the request. The core side sees the request through a two-flop
synchronizer, serves the access (a top register itself, a slice register over
the ring), holds the read data and error, and raises the acknowledge. The APB
side sees the acknowledge through a two-flop synchronizer, completes the
access, and lowers the request. The core side then lowers the acknowledge,
and the APB side starts no new request until it has seen the acknowledge
low.

Each side clears only its own level in its own reset. The core side raises a
third level, ready, once it has seen the request low after its reset ended
and no earlier than 64 core cycles after that, and accepts a request only
while ready is high. Ready then stays low for at least 67 core cycles, which
covers an access that the APB side starts on a ready from before the reset
at a ``pclk`` of 45 MHz and above (interface, APB and the clock-domain
crossing). The core's read data and error registers are out of the core
reset, so an answer whose acknowledge is crossing when the reset begins
stays what the APB side takes. Release 1.0's RTL (``rtl/``) has neither;
every die takes both as ``eco/apb_core_reset.patch`` (Respin). While the APB side sees ready
low, it completes every access with PSLVERR and no effect, and after
``presetn`` it holds the first access (``apb_pready`` low) until it has seen
the acknowledge fall. The acknowledge synchronizer on the APB side and the
request synchronizer on the core side reset to 1, so a low level counts only
once it has passed both stages. These rules give the reset behaviour that the interface document
states.

The APB side's hold registers (address, write data and direction) have no
reset, on purpose. A ``presetn`` in mid-access then never changes an access
that the core side may be taking.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Direction
     - Crossing
   * - Request
     - pclk to clk
     - Two-flop synchronizer
   * - Address, write data, direction
     - pclk to clk
     - Held stable from before the request rises until the acknowledge is
       seen, sampled only after the request is seen
   * - Acknowledge
     - clk to pclk
     - Two-flop synchronizer
   * - Ready
     - clk to pclk
     - Two-flop synchronizer
   * - Read data and error
     - clk to pclk
     - Held stable while the acknowledge is high, sampled only after the
       acknowledge is seen
   * - ``rst_n``, ``presetn``
     - pin to clock
     - Reset synchronizer of two flops

The held buses are constrained with a maximum delay, not cut, so that they
always arrive before their qualifier is seen.

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Mode func
     - Mode shift
   * - Core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

In mode func ``scan_en`` and ``test_mode`` are held at 0. In mode shift only
``test_mode`` is held, at 1, and ``scan_en`` is timed as an input of the
shift clocks, as the section on scan below describes. The layout flow's
constraints leave both pins free, so that functional and shift paths through
the clock gates are timed and repaired together. Because the flow times them
at the core period, it gives paths from both pins the nine core periods of
one shift cycle. The sign-off modes have no such exception.

``clk`` enters at the middle of the die's west edge. The die's clock tree
drives each slice's clock pin on its west edge and the top flops, balanced
against the slices' own insertion delay from their timing views. Inside the
slice the SRAM clock pins are balanced with the flops on the same tree, not
on a separate macro tree. The slice's tree may take at most 300 ps to its
registers at the slow corner on placement wires, and the die's at most
550 ps, which covers about 210 ps to the slice pins, the slice's 300 ps and
the skew limit of 25 ps. The flow stops where a tree is later.

Every reset is synchronous. Only the two reset synchronizers
(``csc_reset_sync``) see ``rst_n`` or ``presetn``, and in scan ``test_mode``
bypasses them so that the reset is controlled from the pin. The core reset
leaves the synchronizer two cycles after ``rst_n`` changes and reaches every
slice through the same number of top flops, so all slices enter and leave
reset in the same cycle. You must hold each reset low for at least 3 cycles
of its own clock, with both clocks running, so that its synchronizer samples
the low level cleanly at least twice.

Control flops, valid bits and counters are reset. Data-path flops whose
contents a reset valid bit qualifies have no reset, in the slices and in the
top, and neither have the APB hold registers.

After the core reset ends, the top clears both banks of every slice. The
registers are then at their reset values, and the trim memory holds whatever
it held before. The core raises ready a few cycles after the
reset ends, and accesses until then complete with PSLVERR.

Scan and clock gating
---------------------

The design has full scan with mux-D flops (``SDFH``, whose output is
inverted). Each slice has 8 chains of at most 1,000 flops, with their ports
on the slice's west edge, brought out to die pins at the slice's height. The
first placed slice, with 16 window slots, had 6,139 registers after synthesis
and 8 chains of 778 flops with its spare flops (`run 1
<../runs/001-slice-first-placement.rst>`__). The top
has its own chains per clock domain, four on ``clk`` and one on ``pclk``, and
the interface document numbers them. No chain ends on the first stage of a
synchronizer, so that a possibly metastable capture never drives a scan
output directly. A lockup latch is placed wherever a chain passes from one
clock to another. A load of 1,000 flops takes 10 us at the shift clock.

Clock gates are ICG cells with their SE pin on ``scan_en``, behind the
wrapper ``csc_clock_gate``, so that every gated register shifts in scan. The
gated groups are the window slots, each close lane, the count and drain
units, the SRAM clocks of each bank, and the register file. SRAMs sit behind
``csc_sram_1p`` and ``csc_sram_2p``, and synchronizers behind ``csc_sync``.

In mode shift ``scan_en`` is timed against the 10 ns shift clocks, at the
slow and the fast corner. Its tree reaches the SE pin of every scan flop and
clock gate, and at the die the ``scan_en`` pin of each slice. Setup and hold
are checked on every such path, also on the path from the last shift edge to
the capture edge, across which ``scan_en`` falls. The tester drives
``scan_en`` at most 5 ns after a shift clock edge at the die pins, and the
die times it against ``clk`` and ``pclk`` alike, because ``pclk`` shifts
chain 68 and clocks the APB clock gate. A slice's ``scan_en`` pin has the
slice's usual port budget, 6 ns of the shift period from the top. With
``scan_en`` free, ``test_mode`` lets ``rst_n`` and ``presetn`` reach the
flops of their domain in the capture cycle, so both pins are control inputs
of the scan test, bounded to one shift period.

The routed levels give the following slack on the ``scan_en`` paths in mode
shift (`run 12 <../runs/007-shift-scan-enable.rst>`__). The die's figures are
those of its top logic, with each slice through its timing view.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints
     - Setup, slow (ns)
     - Setup, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``csc_slice``
     - 6,913
     - +3.631
     - +3.762
     - +0.026
     - +0.020
   * - ``csc_die``
     - 2,694
     - +3.888
     - +4.340
     - +0.058
     - +0.025

Flat timing of the die, with the slices' netlists, gives +3.874 ns of setup
at the slow corner on the same paths.

Memories
--------

Each slice has ten SRAM macros, 80 in the die.

.. list-table::
   :header-rows: 1
   :widths: 20 26 14 18 22

   * - Use
     - Master
     - Per slice
     - Size (um)
     - Area per slice (um2)
   * - Count bank 0
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,123.6
   * - Count bank 1
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6
     - 1,123.6
   * - Pending ring
     - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - 280.9
   * - Trim
     - ``fakeram7_256x32``
     - 1
     - 8.36 x 42.0
     - 351.1
   * - Total
     -
     - 10
     -
     - 2,879.2

The register files have one read and one write port with a bit write mask,
and the trim memory a single port. All signal pins of both masters lie on
their west edge, on M4.

The kit's models of these macros are abstract. Their Liberty has a typical
corner only, so every slack on a path to or from a macro, at the slow and the
fast corner alike, is an estimate. The constraints derate the macros by 10%
in place of 5% for that reason.

Floorplan
---------

Slice
~~~~~

The slice's height is set by its count banks. Bank 0 is a row of four macros
along the north edge and bank 1 a row of four along the south edge, both in
the east half, with a band of 14.8 um between them for the read-modify-write
and drain logic. That gives 2 x 33.6 + 14.8 = 82.0 um, which the row grid
makes a core 82.08 um tall in an outline 84.24 um tall (`run 1
<../runs/001-slice-first-placement.rst>`__). The width then follows
from the area of cells and macros together at 53% utilization. With 18
window slots the placed slice is about 160 x 84 um (`run 2
<../runs/002-window-slots.rst>`__), against the plan's first estimate of
170 x 82 um. Each slot adds about 2.5 um of width.

Each macro keeps its pins on its west side (orientation R0 or MX) with a
channel of about 5 um west of it for pin access and hold buffers, so a row
takes 4 x (8.36 + 5) = 53.4 um of the east half's 80 um. The trim memory sits
in the west third near the calibration logic, and the ring memory in the
south half near the decision inputs. The window sits centre-west, so that the
halo wires from the north and south edges stay short. Macros are placed by
script, found by query, with halos, and the channels between macros carry
soft blockages.

.. list-table::
   :header-rows: 1
   :widths: 10 30 10 12 38

   * - Edge
     - Ports
     - Pins
     - Length
     - Density
   * - West
     - ``clk``, ``rst_n``, ``slice_id``, ``hit_*``, ``ring_*``,
       ``view_*``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 160
     - 84 um
     - 1 pin in 10 M4 tracks
   * - East
     - ``drain_*``
     - 33
     - 84 um
     - 1 pin in 53 M4 tracks
   * - North
     - ``north_halo_in_*``, ``north_dec_out_*``
     - 69
     - 160 um
     - Within about 40 um above the window, 1 pin in 12 M5 tracks
   * - South
     - ``south_halo_out_*``, ``south_dec_in_*``
     - 69
     - 160 um
     - Within about 40 um below the window, 1 pin in 12 M5 tracks

M4 and M5 both have a 48 nm track pitch. Every slice port is registered
inside the slice, and the slice's side of a port path gets 40% of the clock
period, the top's side 60%.

Die
~~~

The slices are stacked in one column, slice 0 at the bottom. A west strip
holds the input retiming, the APB completer and the crossing, the register
ring ends, the time base and the sequencer. An east strip holds the output
packer. The flow sizes the channels between slices and the two strips from
the top's cell area at the utilization set for them, and from the supply
straps that each must hold. The first placement of the die gave channels of
4.32 um, well inside the 12 um limit, and strips of 6.48 um, with an outline
of 170.208 x 736.560 um around the 16-slot slice (`run 3
<../runs/003-die-first-placement.rst>`__). At RTL freeze the outline was
fixed at 175.824 x 717.120 um around the 18-slot slice of 161.136 x
84.240 um (runs 8 and 10), and every later change must fit inside it.

Hits, APB, clocks, resets and scan come in on the west edge, about 500 pins,
and the stream leaves on the east edge, 274 pins. The hit and scan pins of
each slice sit at that slice's height, and the clocks, resets and APB near
the middle of the edge.

Sizes
~~~~~

The trial estimates of the plan are counts of placed cells, since the
module's 205,000 placed cells are eight slices of 24,000 and a top of
13,000. The slice was placed with four window sizes (`run 2
<../runs/002-window-slots.rst>`__).

.. list-table::
   :header-rows: 1

   * - ``WINDOW_SLOTS``
     - Cells placed
   * - 16
     - 23,195
   * - 18
     - 24,164
   * - 20
     - 25,370
   * - 24
     - 27,610

Eighteen slots come nearest the estimate. The cluster window with its two
close lanes is larger than planned, about 12,900 cells at 16 slots in a
trial synthesis of that unit alone, against the plan's 10,000 for the
window. The top is smaller, about 5,800 cells after synthesis and 8,822
placed (`run 3 <../runs/003-die-first-placement.rst>`__), against the plan's
13,000.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Slice signals and supply use M1 to M6, with the slice's supply pins on M6.
The die routes signals on M1 to M7 and carries a supply mesh on M8 and M9,
fed from a bump array, which connects to the slices' M6 supply pins. Static
IR drop adds up across the levels, so the limit of 3% per rail is shared
out: 1% (7 mV at 0.7 V) inside the slice and 2% (14 mV) in the die grid
above it.

Power
-----

Each macro is taken at 0.6 mW. The count and ring macros share one master,
and the larger of the two figures allowed for them is the safe one to apply
to all nine, so a slice's macros draw 6.0 mW and the die's 48 mW. These
figures are estimates on the abstract macro models. The cells' power is taken
from the sustained workload's activity at sign-off.

Respin readiness
----------------

Spare cells
~~~~~~~~~~~

Spare groups are spread over each level so that a flop and a group of gates
lie within 20 um of any point. Every spare flop is a scan flop on a clock
leaf, stitched into a chain. A slice group is one flop with a NAND2, a NOR2,
two inverters, an XOR2, an AO22 and a buffer, about 0.90 um2. A top group is
one flop with a NAND2, a NOR2, an inverter and an XOR2, about 0.66 um2.

In a slice the 2% share binds. It is about 90 um2 of the 4,500 um2 of cells,
or about 100 groups, one per 140 um2 of core, for example 14 columns by 7
rows at about 12 um. The 20 um rule alone needs a grid no coarser than
20 x 1.41 = 28 um, or 21 groups. A group that would fall on a macro moves to
the nearest channel. The first placed slice carried 84 groups, 2.23% of its
cell area, and no point lay farther than 8.7 um from a group (`run 1
<../runs/001-slice-first-placement.rst>`__). The slice now carries a grid
of 12 by 7 groups and seven more placed by query beside the logic that the
respin's changes join: three at the own lane's tie-break nets, two at the
border lane's, one at the status register's read path and one at the count
unit's saturation event. The 91 groups are 2.11% of the cell area (`respin
trial <../runs/010-respin-trial.rst>`__).

At the top the 20 um rule binds, because the top logic lies in two long
strips and seven thin channels. The figures below were derived for the
plan's floorplan, with strips about 10 um wide and channels of 12 um. In a
strip about 10 um wide, groups along
its centre line may be 2 x (20^2 - 5^2)^0.5 = 38.7 um apart, so each 740 um
strip needs 20 groups. The strips' groups also cover the ends of each channel
when a strip group is placed level with each channel. That leaves about
140 um of each 170 um channel to 4 groups of its own, 38.2 um apart in a
12 um channel. The top then needs about 68 groups, or about 45 um2. The top's
13,000 cells at the slice's average of 0.19 um2 give about 2,500 um2, against
which this is 1.8%. It rises towards 2.9% if the top synthesises near
0.12 um2 per cell. The measured share is reported, and coverage, not the
share, is the target at the top.

Prepared changes
~~~~~~~~~~~~~~~~

Two changes wait for the respin. Both use spare cells only, connected by
metal on the routed database. No cell is added or moved, the clock tree and
the scan chains stay as they are, and every layer below M1 matches the base
GDS.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Change
     - Rule after the respin
     - Prepared in the base
   * - Tie toggle
     - A per-slice toggle flop, 0 after reset, decides ties in the winner
       compare. While it is 0 a tie goes to the lowest tied module pixel
       address and while it is 1 to the highest. It flips in every cycle in
       which either lane closes a cluster whose winner compare found a tie.
       A cluster takes the value of the cycle in which it closes, so ties
       closed in consecutive cycles alternate, and both lanes use the same
       value in that cycle.
     - The winner compare has a pipeline stage of its own, with a
       tie-break net per compare node, tied to 1 (the lower address wins)
       and kept through synthesis. The layout keeps at least 120 ps of setup
       slack at the compare's endpoints at the slow corner, room for one
       added gate of about 30 ps at each of up to four compare levels.
   * - Sticky saturation bit
     - ``STATUS`` bit 8 of each slice is set when a count write finds its
       count at 65,535, and cleared by the core reset and at every view cut.
       A saturation in the cycle of a cut sets the bit.
     - Bit 8 of ``STATUS`` reads a kept tie net. The count unit's saturation
       event and the slice's view-boundary pulse exist as kept nets.

The layout stages time the compare's endpoints (``middle_quad*``,
``record_row`` and ``record_col`` of both lanes) with 120 ps more setup
uncertainty than the clock's, so that repair keeps the reserve. The
sign-off modes and synthesis leave it out, because a netlist synthesized for
it grew the slice past its fixed outline. The placement stage holds the
kept nets and their tie cells, which repair had otherwise folded into the
gates that they feed.

Both changes were first made as a trial on the routed base (`respin trial
<../runs/010-respin-trial.rst>`__), which fixed the respin's rules:

- A cluster's compare spans two cycles of the close stage, and the cluster
  follows the toggle of its last rounds, in which it closes. The first
  rounds compare under the toggle of their own cycle and also give each
  quad's winner under the opposite rule. A second spare flop, one cycle
  behind the toggle, tells the last rounds whether the toggle has flipped
  since, and if it has they take the opposite-rule winners. A cluster is
  therefore given the lowest or the highest tied pixel and never one
  between, and no path runs from a close's tie into the first rounds.
- A tie is found node by node along the winning path: a node's tie flag is
  its keys' equality, or else the flag of the side that wins. The flags of
  the first rounds reach the last rounds on spare flops.
- The toggle is cleared with the close stage, by the core reset and by the
  clear at a start.
- The sticky bit is a spare flop, set by the count unit's saturation event
  and cleared by the core reset and the view-boundary pulse, with the set
  taking precedence.

On the base of run 8 the tie flags' paths kept only 72 to 76 ps of slack at
the slow corner, short of the 120 ps reserved, which led to the reserve in
the layout stages and the added spare groups.

Respin
------

Each change is a patch to the RTL under ``eco/``, which the build applies
to a copy. The scripted ECO stage (``flow/csc_slice/eco.tcl``) connects
spare cells on the final routed base slice and reroutes only the nets that
it touches. Three slice revisions are built, so that either slice change
can ship alone. Both dies are release 1.0's routed top with two changes of
the top's own in its spare cells (``flow/csc_die/eco.tcl``): the view cut
at a stop (``eco/view_cut.patch``) and the APB crossing across a core reset
(``eco/apb_core_reset.patch``). The base die (``csc_die_mend``) keeps
release 1.0's slice in its eight places, the respin die the respin slice.
The stage holds the slice's abstract to the base's, which is the same
file, times the top against the slice's models, then connects the spares
and reroutes; both dies get the same top, DEF for DEF. The frozen
``rtl/`` is release 1.0's RTL, from which the routed top was built; the
base die's RTL is ``rtl/`` with the two patches.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Revision
     - Patches
     - Built by
   * - ``csc_slice_tie``
     - ``eco/tie_toggle.patch``
     - ``make eco-tie``
   * - ``csc_slice_sticky``
     - ``eco/sticky_saturation.patch``
     - ``make eco-sticky``
   * - ``csc_slice_respin``
     - the tie toggle and the sticky bit
     - ``make eco-respin``
   * - ``csc_die_mend`` (configuration ``csc_die``)
     - ``eco/view_cut.patch`` and ``eco/apb_core_reset.patch`` in the top
     - ``make die-mend``
   * - ``csc_die_respin``
     - all four: the slice's two in the slice, ``eco/view_cut.patch`` and
       ``eco/apb_core_reset.patch`` in the top
     - ``make die-respin``

The tie change takes 101 spare cells (22 flops) from 27 groups: the tie
flags, the toggle and its copy, 16 flops for the quads' opposite-rule
winners and an AO22 on each of the 16 ``middle_quad`` position bits'
loads. The sticky change takes 4 cells (one flop) from 2 groups. Its NOR2
sits beside the sticky flop, about 49 um from the driver of the view cut.
The respin slice takes both sets, 105 cells. At the top, the two changes
take 3 cells of one group (``spare_0_10``): a NOR2 that lets ``core_ready``
rise only with the request low and ``time_base[6]`` set, an inverter whose
high output and the group's tie take the core reset off the 19 gates
where it enters the answer registers, and a NAND2 that holds the cut
gate's ``run`` input high. Every flop taken keeps its clock leaf and its
place in the scan chain. After the respin the slice keeps 62 of its 91
groups whole (1.73% of its cell area in spares) and the top 86 of 87
(3.80%). A free spare of every role then lies within 25.4 um of every
slice logic cell and 23.8 um of every top logic cell, against 9.9 and
17.5 um before the respin: the tie change empties the groups around the
close lanes.

The paths through the spares, from the ECO stages' own reports in the
functional mode, have at least 48.2 ps of setup slack at SS (the own lane's
quad 1 select into ``middle_quad1_other``) and 16.0 ps of hold slack at FF
in the slice, and 264.1 ps and 31.6 ps at the top. Each revision is proved
equivalent to its patched RTL (``make eco-equiv-REV``, ``make
die-equiv-mend``, ``make die-equiv-respin``), and signed off in a
configuration of its own (``signoff/csc_slice_REV.toml``,
``signoff/csc_die.toml``, ``signoff/csc_die_respin.toml``) with the same
locked limits and ``[frozen]`` against release 1.0's DEF: ports, clock
tree, placement, base layers, pins, pin order and outline at both levels.
The layer XOR (``make xor``) finds no difference on the 17 layers below M1
at either level, for the respin and for the base die. The spare usage
(``make spare-usage``) holds the reach left against 20 um: the respin
slice and the tie revision (25.4 um) and both dies' top (23.8 um) miss it,
and each miss stands in ``signoff/pending`` with its figure. The run records are in ``runs/``, and the README gives the
figures.

The reference model and the testbench take each change behind its own
define, so that either change is verified alone: ``RESPIN_TIE`` adds the
tie toggle and the run ``respin_ties``, ``RESPIN_STICKY`` the sticky bit and
the run ``respin_sticky``, ``TOP_MENDS`` the top's two changes, which the
runs ``view_cut``, ``reset_access`` and ``reset_slow_pclk`` check, and
``RESPIN`` all of them. A run asked for without its define fails at once,
and each slice change's run fails on the base RTL and on the copy of the
other change. The base bench (``make sim``, and the sign-off bench of
``csc_die``) runs on the base die's patched RTL with ``TOP_MENDS``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Define
     - Command
     - Runs
   * - base die
     - ``TOP_MENDS``
     - ``make sim``
     - the eleven base runs, in which ``period`` and ``resets`` also run
       ``view_cut`` and ``reset_access``, then ``view_cut``,
       ``reset_access`` and ``reset_slow_pclk`` alone
   * - tie
     - ``RESPIN_TIE``
     - ``make sim-tie``
     - ``respin_ties`` and the eleven base runs
   * - sticky
     - ``RESPIN_STICKY``
     - ``make sim-sticky``
     - ``respin_sticky`` and the eleven base runs
   * - respin
     - ``RESPIN``
     - ``make sim-respin``
     - both, the eleven base runs, in which ``period`` and ``resets``
       also run ``view_cut`` and ``reset_access``, and ``reset_slow_pclk``

``respin_ties`` covers two tied clusters closing in consecutive cycles
(W = 8, checked pixel by pixel), six tied closes in consecutive cycles in
one lane, ties in both lanes in one cycle and in the next, ties 1, 2 and 3
cycles apart, three consecutive border-lane ties, random tied pairs closing
in runs of four cycles against the model, a tie across a core reset, a
restart with the toggle left at 1, a tie across both halves of the winner
tree in the cycle in which the previous tie flips the toggle, and the
alternation over a view. ``respin_sticky`` covers a saturation, a view cut,
both in one cycle, a core reset and the read over APB. ``view_cut`` places
a stop's first untaken hit in the last cycle of a view, the first and the
second of the next, and ``reset_access`` sweeps a short core reset over 40
writes and 48 reads. ``reset_slow_pclk`` (base die, respin and stepping B,
outside the sign-off bench) runs ``pclk`` at 10 MHz and places a short core reset
in 20 writes while their request is high or about to rise, which at the
required 100 MHz the hold-off alone covers: the core must hold ready low
until the request falls. ``make respin-mutants`` plants 18 hand-written
faults of the respin's logic (``tests/cases/respin_mutants/``) in the
patched copy, and the respin bench must fail on each: the twelve tie faults
are caught by ``respin_ties``, the five sticky faults by
``respin_sticky``, and a ready that ignores the request after the hold-off
by ``reset_slow_pclk``; ``make store-mutants`` plants the same ready fault
in stepping B.

Stepping B
----------

Stepping B is the next full-layer stepping. It carries the respin's two
changes in the RTL and makes counting lossless at full rate: a request
whose last cycle passes goes into an overflow store of registers instead of
being dropped, and the store is emptied into the banks before their drain.
Everything that this section does not name is as in release 1.0.

Source tree
~~~~~~~~~~~

Stepping B's RTL is the 1.0 RTL with changes, kept as a tree of changed
files: ``rtl_b/`` holds only the units that stepping B changes or adds, and
every other unit is taken from ``rtl/`` (``RTL_B_FILES`` in the
``Makefile``). The frozen ``rtl/`` stays as it is, so that release 1.0 and
its ECO patches rebuild byte for byte from the same files, and a unit that
both steppings share exists once. Patches applied to a copy, as the
respin's are, were not chosen: stepping B is a new layout from its own RTL
with its own freeze and later changes, and a patch on a patch is hard to
review and to change. The testbench and the reference model stay shared,
with stepping B behind the define ``STEPPING_B``, as the respin's changes are
behind ``RESPIN``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File in ``rtl_b/``
     - Change against 1.0
   * - ``csc_count.v``
     - Overflow store, take gate and pick, store flag through the read-modify-write, drops of stepping B (and the respin's saturation output)
   * - ``csc_count_queue.v``
     - Up to two late requests leave a queue in one cycle, and the due flags of the first entries are registered a cycle ahead
   * - ``csc_count_store.v``
     - New: the overflow store
   * - ``csc_sequencer.v``
     - The drain starts 8 cycles later, and the respin's view cut at a stop
   * - ``csc_core_regs.v``
     - The respin's APB crossing across a core reset, as
       ``eco/apb_core_reset.patch`` makes it
   * - ``csc_slice.v``
     - Drain delay of the take gate, store occupancy to the registers (and the respin's wiring)
   * - ``csc_slice_regs.v``
     - ``STORE_PEAK`` and a wider drop step (and the respin's sticky bit)
   * - ``csc_close_lane.v``, ``csc_cluster.v``, ``csc_winner_node.v``
     - The respin's tie toggle, as ``eco/tie_toggle.patch`` makes it

Overflow store
~~~~~~~~~~~~~~

Each slice's count unit keeps 1.0's two queues and head register, and adds
a store of ``STORE_DEPTH`` entries. An entry holds a request's pixel, bin
and view bit. A request counts as written when its write is issued to its
bank word or when it enters the store, and the 44-cycle bound (Latency)
applies to that.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Event
     - What the count unit does
   * - A queued request can no longer reach the head register by its last
       cycle
     - It leaves its queue in that cycle, without taking the head register,
       and enters the store. Up to two requests of one queue share a last
       cycle, so up to four enter the store in one cycle.
   * - Every cycle
     - The first store entry not yet taken goes to the head register, as a
       queued request would. With no such entry, or while the take gate
       holds it, each queue offers its first entry that is not leaving late
       (entry 0, 1 or 2), and the offer with the earlier last cycle goes, the
       urgent queue's on a tie.
   * - A store entry is taken
     - It stays in the store until its write is issued. It passes the head
       register, the read and the write with a flag, and it reads and
       forwards like a queued request.
   * - An old-view entry is first in the store
     - It is taken only while its write can still be issued before the
       drain of its bank begins: taken in cycle c, it is written in cycle
       c + 3, which must come before the drain's first cycle.
   * - The drain of its bank has begun and an old-view entry is still
       first in the store
     - The entry is dropped and counted in ``COUNT_DROPS``.
   * - A request leaves its queue late and the store is full
     - The request is dropped and counted in ``COUNT_DROPS``.
   * - A request finds its queue full
     - The request is dropped and counted in ``COUNT_DROPS``, as in 1.0.
   * - ``view_clear`` or a core reset
     - The store is emptied with the queues and the pipeline.

The store goes first because its entries are those whose last cycles have
passed, so the count unit serves every request in order of its last cycle
(earliest deadline first). Serving the store only in cycles in which no
queued request is due would not do: at one request a cycle a queued request
is due in every cycle, the store would not drain, and an old-view entry
would meet the drain of its bank. Serving by last cycle also serves the old
view first at the cut without a rule of its own, because every request of
the old view has a last cycle of at most X + 38 and every request of the
new view one of at least X + 39, X being the cycle in which ``view_cut`` is
in the slice's input register. The store is first in first out, and its
entries arrive in order of their last cycles, so it holds the old view's
entries ahead of the new view's.

A queue offers the entry behind one that is leaving late, because a head
that leaves late while the store has nothing to take would otherwise cost
the read-modify-write a cycle. At one request a cycle no idle cycle makes
that up, and in the bench the store's peak grew by one with each burst of a
long train (to 17 with a store of 20) until the queues offered the entry
behind.

A request that finds its queue full is dropped, as in 1.0, and not put into
the store, which would need five more write ports on the store. The queue
depths are derived below so that legal traffic never fills them.

A stored increment is counted once, by its bank write. The sticky
saturation bit and ``PHOTONS`` follow that write, so a stored increment
that finds its count at 65,535 sets the bit and counts in ``PHOTONS``
exactly as a queued one does. No drain merges stored increments.

Store size, queue depths and drain start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures follow from the demand that legal traffic can put on the
read-modify-write, which serves one request a cycle. A request can leave
the queues only in a span that ends at its last cycle, and each request is
paid by an own hit of its own that arrives at most D cycles after the hit
it is timed from, D being at most W - 1. As Count queue and bin counter
derives, a stretch of n cycles can hold the whole spans of at most
n + E requests, with E = W + D - 19, which is 12 at W = 16.

Take any cycle t and the last cycle s before it in which the count unit
took nothing or took a request whose last cycle is after t. Every request
taken from s + 1 to t has its last cycle at or before t and entered the
queues after s, because one pending in cycle s would have been taken
instead. The requests whose last cycle has passed by t and that are not yet
taken are therefore at most the requests whose spans lie in s + 1 to t,
less the t - s taken: at most E. The store holds those and the entries in
flight, of which there are at most three (head register, read and write).
The store therefore holds at most E + 3 entries, 15 at W = 16, and has 16.
The count model, which runs the rule as built cycle by cycle, finds a
bound one lower: at W = 16 with a lateness of 7 cycles (E = 4) the backlog
is at most E - 1 and the peak E + 2, and at E = 1 the peak is E + 1
(``model/README.rst``). That gives 14 at W = 16. In the bench the old view's longest backlogs
(``store_last_write``) and a burst at the cut (``store_cut``) both take the
store to 13.

The old view's requests all have last cycles up to X + 38, so at X + 38 at
most E of them are late and not yet taken, and none arrives after that.
They are taken one a cycle from the store and each is written 3 cycles after
it is taken. With the count model's backlog of E - 1 = 11 at X + 38, the
last is taken at X + 49 and written at X + 52, which is X + 40 + E, the
form that the model confirms at E = 1. The drain must therefore begin at
X + 53 or later, 5 cycles later than in 1.0. It begins at X + 56, 8 cycles
later, which leaves 3 cycles of margin, and 2 if the backlog reached the
bound E of the argument above. The take gate lets an old-view entry be taken up to
X + 52, whose write lands at X + 55, the cycle before the drain. In the bench
the old bank's last write comes at X + 51 (``store_last_write``), 5 cycles
before the drain.

The queues hold only requests whose last cycles are still ahead, and while
the store has entries they are not served at all. After the pick and the
late exits of a cycle t, a queued request at W = 16 has its last cycle from
t + 1 to t + 6 in the urgent queue and from t + 1 to t + 10 in the lane
queue, and each seed cycle gives a queue at most two requests, so the urgent
queue holds at most 12 and the lane queue at most 20. At a smaller W the
spans are longer, but no more requests wait than the spread of the delays
from the own hits that pay for them to the queues' inputs allows: W + 4 in
all. The border slots bound the lane queue further: own slots open at most
one a cycle, and only 4 border slots exist, each living W cycles, so where
the span of 26 - W last cycles is no longer than W (W of 13 or more), the
lane queue holds at most 26 - W own requests and 4 border requests: 14 at
W = 16, 15 at W = 15, 16 at W = 14 and 17 at W = 13. The bench run
``lane_cut`` reaches 14 at W = 16. The lane queue has 20 entries, and the
urgent queue 16. For the urgent queue the per-cycle bound at a smaller W
is 2(22 - W), and the smaller of it and W + 4 is 16 or less for every W
up to 16 except W = 13, where it is 17. The W + 4 bound is an argument, not a proof. Neither the count model
nor the bench runs W = 13 at full load; scratch trials of bursts and yours
decisions at W = 13 reached 13 entries with no drop
(runs/018-lane-queue.rst). Whether the urgent queue can fill at W = 13 is
open. In the bench a burst at the cut filled an
urgent queue of 8 and dropped 5 counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - From
   * - Late requests not yet taken, at most
     - 11
     - E - 1 in the count model, E = W + D - 19 = 12 by the argument
   * - Store entries, in flight included
     - 14 (16 built)
     - E + 2 in the count model, E + 3 = 15 by the argument
   * - Urgent queue
     - 12 (16 built)
     - Two a seed cycle over 6 last cycles
   * - Lane queue
     - 14 (20 built)
     - One own request a seed cycle over 10 last cycles and 4 border
       slots; two a seed cycle would give 20
   * - Old bank's last write
     - X + 52
     - X + 40 + E, count model
   * - Drain start
     - X + 56 (1.0: X + 48)
     - The last write, and 3 cycles of margin

``DRAIN_LAG`` is therefore 56 + 8 = 64 cycles at the die pins. The
bank that counts again two cuts after it stopped is drained and zeroed
48 + 8 + 1,024 = 1,080 cycles after the first of those cuts reaches the slice,
so the minimum ``VIEW_PERIOD`` of 1,100 still holds, with 20 cycles to spare.

Occupancy counter
~~~~~~~~~~~~~~~~~

The slice register ``STORE_PEAK`` (interface document) gives the highest
number of valid store entries since the last clear, entries in flight
included, because an entry leaves the store only when its write is issued.
It tells how close a view came to the store's depth. Legal traffic never
reaches more than the derived peak above.

Respin function in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tie toggle, the sticky saturation bit, the view cut at a stop and the
APB crossing across a core reset are in stepping B's RTL as the respin's
patches make them (Respin), with the rules of Prepared changes:
``STATUS`` bit 8 is the sticky bit, and ties alternate between the tied
pixels with a toggle per slice. ``WINDOW_SLOTS`` is 16, the planned value
and the least that W = 16 allows.

Verification of stepping B
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model and the testbench take stepping B behind the define
``STEPPING_B``, which implies ``RESPIN``. Under it the model counts every
request (no drop is expected), expects the drain 8 cycles later, and
knows ``STORE_PEAK``. ``make sim-b`` runs stepping B's bench on
``RTL_B_FILES`` with probes of the count unit, and the sign-off
configurations ``signoff/csc_slice_b.toml`` and ``signoff/csc_die_b.toml``
run the same bench without the probes. The sign-off bench takes at most
twelve runs, so under ``STEPPING_B`` three runs go on with further cases
after a core reset: ``ties`` with ``respin_ties``, ``saturation`` with
``respin_sticky`` and ``store_saturate``, and ``resets`` with
``store_flush``. Every run of stepping B ends by checking that no count was
dropped and that ``STORE_PEAK`` stays within its bound. In ``make sim-b`` every run also
checks, in every cycle, that each queue's late exits are exactly its
entries whose last cycle is that cycle or earlier.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Run
     - Case
     - Review finding
   * - ``burst``
     - The 1.0 run that drops 48 counts on release 1.0. It passes: no count
       dropped, every drained count equal to the model, and ``STORE_PEAK``
       at least what the spans of the burst's requests force: all 30
       requests of slices 1, 3 and 5 have last cycles in 15 cycles, their
       spans (9 cycles for a lane request, 5 for a yours decision) lie in 23
       cycles, so at least 7 wait in the store; slice 7's 26 spans in the
       same 23 cycles give 3. The bench reads 9, 9, 9 and 5
     - 17
   * - ``store`` (``store_cut``)
     - A burst in the old view meeting one in the new view at the cut, every
       count and the occupancy counter checked, and the counter back to 0
       after the clear of a start
     - B2
   * - ``store`` (``store_last_write``)
     - The old view's longest backlogs back to back, the last ending at the
       cut, so that the old bank's last write comes as late as legal traffic
       allows. The probe gives its cycle against the drain's and checks it
       against the derived X + 52
     - B1
   * - ``store`` (``store_same_word``)
     - A store entry and a queued request for the same word in consecutive
       cycles of the read-modify-write, seen by the probe
     - 
   * - ``store`` (``store_border``)
     - In slices 1 to 6 in turn, a burst whose last four requests are
       border-lane requests: 15 own photons and 11 yours decisions, then 4
       border clusters, 30 requests with last cycles in 15 cycles. The
       spans (9 cycles for a lane request, 5 for a yours decision) lie in
       23 cycles, so at least 7 wait in the store, and ``STORE_PEAK`` must
       reach 7 in each slice. The bursts lie 65 cycles apart, so the border
       requests' last cycles take six values of their low three bits. The
       bench reads 9 in every slice
     - B2
   * - ``saturation`` (``store_saturate``)
     - Stored increments to a count at 65,535: late decisions that only
       the store writes must set ``STATUS`` bit 8, the count stays, and
       ``PHOTONS`` counts every write
     - B5
   * - ``resets`` (``store_flush``)
     - A stop and start and a core reset with entries in the store, and an
       APB access in the first cycle after each reset ends
     - 
   * - ``lane_cut`` (``make sim-b`` only)
     - Old-view lane requests at the cut: three of the old view's longest
       backlogs, then own-lane photons on the old view's last 15 cycles and
       border clusters seeded on its last 4, with yours decisions of the new
       view behind them. The lane queue reaches its bound of 14 at W = 16
       while the store's backlog holds the read-modify-write, and the probe
       checks that peak and the old bank's last write against the derived
       X + 52
     - B1, B2
   * - ``urgent_pairs`` (``make sim-b`` only)
     - Held row-0 photons and yours decisions seeded on the same cycles, so
       that the urgent queue holds pairs that share a last cycle: densely
       at first, to fill the store, then on one cycle in two to four, in
       four episodes in each of slices 1, 3, 5 and 7. While the store
       empties, a pair comes due just after its last entry is taken, and
       the urgent queue sends the pair to the store and its third entry to
       the head register in one cycle. The probe must see that move by
       three places at least once
     - B2
   * - ``reset_slow_pclk`` (``make sim``, ``make sim-b`` and ``make sim-respin``)
     - 20 writes to CTRL and THRESH0 with ``pclk`` at 10 MHz and a 3-cycle
       core reset 35 to 180 core cycles after the setup edge, while the
       request is high or about to rise: none may take effect, and one
       whose reset fell before its access phase must end with PSLVERR
     - 
   * - ``soak`` (``make soak-b``)
     - Charge-sharing traffic at W = 16 and W = 8 over 128 views, with the
       drops per million hits and the store's peak
     - 

On the frozen RTL every run of ``make sim-b`` passes (fourteen runs, 132 s
in all with ``urgent_pairs``, runs/021-survivor-29.rst; fifteen with
``reset_slow_pclk``, 136 s, at ``7c7358c``'s RTL in run 40), with no count
dropped anywhere and no late exit off the rule. The store's peak is 13 in
``store_cut``, ``store_last_write`` and ``lane_cut``, 9 in ``burst`` and ``store_border``, the
old bank's last write comes 51 cycles after the cut, 5 before the drain,
and the lane queue reaches 14 in ``lane_cut``. The soak (``make soak-b``, 32
views of 4,096 cycles at each window) took 1,047,708 hits at W = 16 and
1,047,722 at W = 8 with no drop (0 per million hits) and never used the
store. In ``urgent_pairs`` the urgent queue moves an entry three places
to its head 5 times (store peaks 7, 5, 6 and 7 in slices 1, 3, 5 and 7).
``make store-mutants`` plants eleven hand-written faults of the count
unit and its registers (``tests/cases/store_mutants/``), and the bench
catches each; the seventh is the sign-off survivor 15 below, the
eighth (``sticky_stored_lost``) a stored write at 65,535 that sets no
sticky bit, which ``store_saturate`` catches: a burst there brings the
saturated count nine late decisions that only the store writes, and STATUS
bit 8 must be set after them. The ninth (``urgent_due_after_shift``) is
the sign-off survivor 29, which ``urgent_pairs`` catches through the check
of the late exits. The tenth (``apb_ready_ignores_request``) lets the
core's ready rise after the hold-off of a core reset while the request
from before it is still high, which ``reset_slow_pclk`` catches (the die's
survivor 109 of run 39, below). The eleventh (``write_mask_top_bit_lost``)
declares the counting word's write mask one bit short, so bit 15 of bins 3
and 7 is never written and their counts wrap at 32,768. ``saturation``
catches it at the die's drain port: there every 16-bit field of a counting
word is counted to 65,535 in one view (bins 0 and 1 in slices 2 and 4, bins 3
and 6 in slices 6 and 7), and every drained count is compared with the
model. The same run catches the same change to release 1.0's count unit.

The sign-off mutant check draws its mutants from stepping B's RTL.
In run 29 the slice's bench caught 25 of 30 mutants (83.3%, against the
bar of 85%) and 19 of 20 in control logic. With ``store_border`` in the
run ``store`` (and the lower bound of ``STORE_PEAK`` in ``burst``) it
catches survivor 15 as well: in run 32 the slice's bench caught 26 of 30
(86.7%) and 19 of 20 in control logic, which passes
(runs/020-survivor-15.rst). The survivors of run 29, and what is known of
each:

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Mutant
     - Change
     - Status
   * - 0
     - The lane queue's append to one entry position stuck off
     - Open. The mutant changes the sixteenth entry, which no legal
       traffic at W = 15 or 16 reaches: the lane queue holds at most 14
       requests at W = 16 and 15 at W = 15 (the queues, above), and
       ``lane_cut`` reaches 14. At W = 14 or less the bound allows 16 or
       more, and no run has filled the queue that deep: trial runs of
       ``lane_cut``'s pattern at W = 12 to 14 reached 10 to 12
       (runs/018-lane-queue.rst)
   * - 29
     - The urgent queue's due flag of the entry that moves to the head when
       two entries leave late and the third is taken in one cycle,
       inverted
     - Caught by the probed bench, not by the sign-off bench. The wrong flag
       sends the entry at the head into the store a cycle early or a cycle
       after its last cycle, which changes no count and, in every run
       tried, no ``STORE_PEAK``. No run of the bench moved an entry three
       places until ``urgent_pairs``, in which the check of the late exits
       fails on it (``urgent_due_after_shift`` in ``make store-mutants``).
       The sign-off bench has no probe, so the mutant survives there
   * - 4
     - An own slot's store enable (as survivor 4 of 1.0)
     - Proved masked on the whole cluster (``make mutant-proof-window``,
       runs/022-survivor-4.rst): no input sequence changes the cluster's
       outputs, while ``WINDOW`` changes only with no own slot open and the
       cycle count steps by one. A change of ``WINDOW`` while an own slot is
       open does tell it apart; the interface refuses the write while
       ``CTRL.run`` is 1, and that the slots have closed by the time a
       write after a stop arrives rests on simulation
   * - 9
     - The ring node's addressed term (survivor 8 of 1.0)
     - Proved equal for slice 0 in its context (``make mutant-proofs``)
   * - 15
     - Bit 2 of a border-lane request's last cycle stuck at 1 (survivor
       14 of 1.0)
     - Caught in run 32 by ``store`` (``store_border``). In stepping B it
       changes no count, only the store's occupancy and the writes' timing:
       border-lane requests at the end of a burst go into the store up to
       4 cycles late or not at all, and ``STORE_PEAK`` reads 5 or 6 where
       the spans force at least 7. The probed bench also catches it (as
       ``lane_last_cycle_late`` in ``make store-mutants``, the old bank's
       last write at X + 55, past the derived X + 52)
   * - 102 (control)
     - The take gate's counter held
     - No legal traffic tells it apart: the old view's last write comes
       well before the gate closes, and an old-view entry still waiting
       when it closes would be dropped and counted either way

In run 30 the die's bench caught 29 of 30 mutants (2 more were proved
equal) and 16 of 20 in control logic, which passes. Its survivors are a
store position of slice 0, whose store no run fills because slice 0 has no
south neighbour to send it yours decisions, the drain term of
``write_stale`` and the bank clock enable held on (both as in 1.0, below),
and the take gate's counter held open.
In run 39, on the RTL with the tie, view cut and core reset mends, the
die's bench caught 29 of 30 mutants and 15 of 20 in control logic, which
passes. Its survivors are those above, another store position of slice 0
and, in the core reset mend, ``'!request_sync' stuck at 1`` in
``core_ready`` (survivor 109; 106 in the respin die's run). That mutant
changes nothing at a ``pclk`` of 100 MHz, since the APB side drops its
request before the hold-off ends; ``reset_slow_pclk`` catches it at
10 MHz, in ``make store-mutants`` and ``make respin-mutants``
(runs/024-tie-cut-reset.rst).

Of 1.0's other survivors, slice mutant 97 (an own slot's store enable) was
caught by ``workload`` in a mutant check on a copy of the configuration
with the RTL before the queues' last change, and is not in run 29's draw. The die's ``write_stale`` drain term
has no input that tells it apart in stepping B, because no old-view write
can be issued in the drain's first cycle: queued requests are written by
X + 40, and the take gate keeps stored ones before X + 56. The bank clock
enable stuck at 1 costs only power, and an RTL assertion that the mutant
check does not read catches it, as in 1.0.

Targets
-------

The targets below are held in ``signoff/csc_slice.limits.toml`` and
``signoff/csc_die.limits.toml``, which the sign-off run reads. The clocks and
modes are given above, and the port delays of the die in the `integration
notes <integration.rst#port-budgets>`__.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Target
     - Value
   * - Setup
     - SS, 0.63 V, 100 C, with 5% OCV
   * - Hold
     - SS and FF (0.77 V, 0 C), with 5% OCV
   * - Clock uncertainty
     - Setup 35 ps, hold 8 ps
   * - Modes
     - func and shift, full scan, clock gating
   * - Vt mix
     - SLVT at most 35% of cells, LVT unrestricted
   * - Outline
     - Slices in one column, channels no wider than 12 um, slice at 53%
       utilization
   * - Layers
     - Slice M1 to M6, die M1 to M7, M8 and M9 for power
   * - Static IR drop
     - 3% per rail, 1% in the slice and 2% in the die
   * - Macro power
     - 0.6 mW per macro
   * - Spare cells
     - About 2% of cell area per level, a flop and a gate group within
       20 um of any point
   * - Throughput
     - One hit per cycle per slice, 7.2 Ghit/s per die, measured by the
       sustained workload (``+test=workload``)
   * - Latency
     - 44 cycles from a hit pin to its count write, at W = 16

RTL freeze
----------

The RTL in ``rtl/`` is frozen at commit ``01c4fcb``, whose change (the reset
synchronizer's bypass built from kit cells) was the last one that the
sign-off runs and the bench called for. From then on the frozen RTL and
scripts rebuild the base database as they are, and a change to the logic is
an ECO: a patch under ``eco/`` that the build applies to a copy, proved
equivalent to the patched RTL and signed off in a configuration of its own.
Since the freeze only assertions were added, beside the count banks' clock
gates in ``rtl/csc_count.v``. Synthesis ignores them, and the slice's
synthesized netlist is the same file with and without them. The full-rate
count loss (Count queue and bin counter) was judged against the freeze and
left the RTL as it is.

Stepping B's RTL (``rtl_b/`` with the units that it takes from ``rtl/``) is
frozen at commit ``7c7358c``. That commit changed the RTL frozen at
``2cec6c8`` (runs 29 to 34) for three faults that bench runs found: the tie
toggle of consecutive tied closes, the view cut at a stop seen in a view's
first cycle, and APB accesses that meet a core reset (Respin). The slice's
synthesized cells grew past one width step of the floorplan, so the outline
is now 170.208 x 84.240 um for the slice and 184.896 x 717.120 um for the
die, 0.432 um wider than at ``2cec6c8``. A later change to stepping B's RTL
needs a reason from a report, a review or a failing test.

At the freeze all bench runs together cover 98.3% of the die's RTL lines
(817 of 831) and 97.8% of its branches (350 of 358), against 90%
(``signoff run signoff/csc_die.toml --only coverage``). The lines left
uncovered are listed by that run.

The outlines at the freeze, from the floorplans of both levels:

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Core (um)
     - How it is set
   * - ``csc_slice``
     - 161.136 x 84.240
     - 159.408 x 82.080
     - Cells after the scan swap (4,045.9 um2) and macros (2,879.2 um2) at
       52.9% of the core, the nearest width step to 53%
   * - ``csc_die``
     - 175.824 x 717.120
     - 174.096 x 712.800
     - Eight slices in one column with 4.32 um channels, and west and east
       strips of 6.48 um for the top logic and the supply straps

Protocol models
---------------

Two Murphi models check the protocols, and ``make model`` runs them. Their
sizes, checks, counterexamples and last results are described in
``model/README.rst``. Each model has variants with a known bug, and ``make
model`` passes only when every variant fails with its expected error.

``model/border.m`` runs the border rules on two slices, with halo hits,
decisions, the pending ring, the decision queue, the unmatched cases and a
view cut, against a third window that sees both slices as one. It checks
that every cluster is counted as in one slice, apart from the two cases
listed above. The plan knew the first, and the model found the second. It
also checks that no entry resolves before
its decision can have arrived, and that nothing overflows or is left
unsettled. Its variant ``border_short_hold`` resolves a held entry before its
decision and must fail.

The border model fixes these points, and the RTL follows them:

- The matching slot with the oldest seed wins, then the one with the lower
  seed address.
- A mixed south cluster that is piled up or below ``T[0]`` sends mine, and a
  halo-only cluster sends free.
- A yours decision carries the view of the south seed.
- A key is matched on its arrival cycle alone.
- The model counts time from the cycle in which a cluster closes. A decision
  reaches the north decision table 4 cycles after its south cluster closes,
  and a held entry resolves 5 cycles after its north cluster closes. In one
  cycle, arriving decisions are taken first, held entries resolve next and
  unmatched decisions retire last. A decision that no entry takes retires
  at the end of its lifetime, when no north copy with its key can still
  resolve. The RTL adds the same close-stage latency in both slices and
  keeps the one-cycle margin between the latest decision and the
  resolution.

``model/count.m`` runs the count pipeline of one slice as built, cycle by
cycle: both count queues, the head register and its pick, last cycles and
drops, the read-modify-write with its forwarding, bank select, drain and
clear. It checks that no increment is lost or doubled and that none lands
in a bank that has started to drain. It fixes that a read meeting a write
to the same word returns the old word, and that a request's bank is the view
bit at the hit. Its load runs find the shortest dropping traffic
(``count_load``, listed in the model's description as an open finding),
check the bound on the loss of a burst given above, and run the three
changes of the table. Its variants ``count_no_forward``,
``count_no_last_forward``, ``count_short_queue``, ``count_early_drain``,
``count_short_bound`` and two short loss limits must fail.

The count model also runs stepping B's count unit, with the overflow store,
the late exit, the queues offering the entry behind one that leaves late,
the take gate and the drain, at W = 16 with the lateness reduced to 4 to 7
cycles so that a run of under five minutes reaches the store's peak and a
view cut. Its stepping B runs check that no request is lost and that the
store, its backlog and the old view's last write stay within the forms that
Stepping B derives. Its variants with a store one entry smaller, the new
view served first at the cut, an entry freed when it is taken, an early
drain and a third due entry must fail, and the rule first specified, in
which a queue offers only its head, is a listed miss.

The models leave out rows 30 and 34 and the other border of each slice, the
halo drop, time stamps other than the arrival cycle, the wrap of the key
cycle, calibration, the drain's four beats per pixel and the output packer.
The border model has one view cut and no count pipeline, and the count model
takes a request of the ring lanes as a fixed 2 cycles older than one of the
close lanes. Neither therefore sees a yours decision whose south seed is
older than its key by more than that, which is the case of finding 13 of the
design review.
