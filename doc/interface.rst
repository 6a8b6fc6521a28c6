Interface
=========

nyeri-csc is seen from outside through four interfaces: eight valid-only hit
streams, the view drain on a 256-bit AXI4-Stream, an APB4 completer on its own
clock, and scan. This page gives what you see at each of them, cycle by cycle
where the order matters, and is meant to be verified from. Cycles are core
clock (``clk``) cycles at the die pins unless a slice port is named. The
rules by which hits form clusters and which pixel and bin a cluster is
counted in are given in the `specification <specification.rst>`__.

Die ports
---------

.. list-table::
   :header-rows: 1
   :widths: 30 6 8 56

   * - Port
     - Dir
     - Side
     - Meaning
   * - ``clk``
     - in
     - west
     - Core clock, 900 MHz (1.111 ns)
   * - ``rst_n``
     - in
     - west
     - Core reset, active low, taken through a reset synchronizer
   * - ``hit_valid[7:0]``
     - in
     - west
     - Hit strobe of slice s on bit s, one hit per cycle at most
   * - ``hit_data[255:0]``
     - in
     - west
     - Hit word of slice s on bits 32s+31:32s
   * - ``pclk``
     - in
     - west
     - APB clock, 45 to 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - west
     - APB reset, active low, taken through a reset synchronizer
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[15:0]``,
       ``apb_pwdata[31:0]``, ``apb_pstrb[3:0]``, ``apb_pprot[2:0]``
     - in
     - west
     - APB4 requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - west
     - APB4 completer signals
   * - ``m_axis_tvalid``
     - out
     - east
     - Drain beat valid. TREADY is not a port and is taken as 1
   * - ``m_axis_tdata[255:0]``
     - out
     - east
     - Drain beat, 32 bits from each slice
   * - ``m_axis_tlast``
     - out
     - east
     - Last beat of a view (beat 1,023)
   * - ``m_axis_tuser[15:0]``
     - out
     - east
     - Number of the view being drained
   * - ``scan_en``, ``test_mode``
     - in
     - west
     - Scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in[68:0]``, ``scan_out[68:0]``
     - in/out
     - west
     - Scan chains. Chain 8s+c (c = 0 to 7) is chain c of slice s,
       chains 64 to 67 are the top's ``clk`` chains and chain 68 the top's
       ``pclk`` chain. ``scan_out`` shows the last flop of each chain and is
       defined only while ``scan_en`` is 1; in functional mode it can be
       unknown until that flop is first written

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:27
     - row
     - Row of the pixel within its slice, 0 (south) to 31 (north)
   * - 26:24
     - column
     - Column of the pixel, 0 to 7
   * - 23:12
     - time
     - Time stamp in core cycles, modulo 4,096
   * - 11:0
     - amplitude
     - Peak amplitude, unsigned

Bits 31:24 together are the pixel address within the slice (row x 8 +
column). The module pixel address is slice x 256 + pixel address, so module
row = slice x 32 + row. A hit is taken in every cycle in which its
``hit_valid`` bit is 1 while acquisition runs. Hits presented while
acquisition is stopped, while the banks are being cleared, or while the core
is in reset are ignored.

Views and the drain
-------------------

Acquisition runs in views of ``VIEW_PERIOD`` cycles. View 0 begins when the
clear that follows a start has ended. A hit belongs to the view in which it
is presented at the die pins, and a cluster is counted in the view of its
first hit (the seed), even when later hits of the cluster arrive after the
cut.

The drain of view k begins exactly 56 cycles after the first cycle of view
k+1 at the hit pins (``DRAIN_LAG`` = 56: 48 cycles for the count writes to
settle, and 8 cycles of pipeline from the cut to the output ports). It is
1,024 consecutive cycles with ``m_axis_tvalid`` high. Beat i (0 to 1,023)
carries, for every slice s in ``m_axis_tdata[32s+31:32s]``, the counts of
pixel p = i / 4 of that slice: bin 2k in bits 15:0 and bin 2k+1 in bits 31:16,
with k = i mod 4. ``m_axis_tuser`` holds the view number (modulo 65,536)
during every beat, and ``m_axis_tlast`` is 1 on beat 1,023 only. While
``m_axis_tvalid`` is 0, ``m_axis_tdata``, ``m_axis_tuser`` and
``m_axis_tlast`` are 0.

In stepping B ``DRAIN_LAG`` is 64, so the drain begins 8 cycles later.
Late count requests wait in the overflow store and are written before the
drain (specification, Stepping B). Everything else about the drain is the
same.

A count is a saturating 16-bit number: it stops at 65,535. Every count of a
drained bank reads 0 in the next view that uses that bank.

A view that is cut short by a stop or a core reset is lost and is never
drained. A view that has been cut before the stop is still drained on
schedule, and a drain that has begun always finishes. Because the drain
needs 1,024 cycles and the count writes 48, ``VIEW_PERIOD`` is at least
1,100.

Registers
---------

The registers are reached over APB4. Addresses are byte addresses of 32-bit
words. ``apb_paddr[15:12]`` selects the block: 0 is the top, 1 to 8 are
slices 0 to 7, and 9 to 15 are not used. Every access is a full, aligned
word. ``apb_pprot`` is not used. Bits outside a register's fields read as 0
and are ignored on a write, except that ``WINDOW`` takes the whole word as its
value. The accesses that complete with PSLVERR are listed under Refused
accesses.

Acquisition is said to run from the write of 1 to ``CTRL.run`` until the
write of 0, including the clear that begins it. The rules below that refuse
an access while running use this meaning.

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4353_4301
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``run``. Writing 1 while stopped starts acquisition. The
       start waits while ``STATUS.draining`` is 1, then the top runs a
       clear of 160 cycles, in which both banks of every slice are
       cleared, and view 0 begins when it ends. A start written while the
       clear after a core reset runs joins that clear, and view 0 begins
       when it ends. Writing 0 stops acquisition at once and loses the
       current view.
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``running`` (views are being counted), bit 1 ``clearing``,
       bit 2 ``draining`` (from a cut until its drain has ended), bits 31:16
       number of the view being counted, kept after a stop
   * - 0x00C
     - ``VIEW_PERIOD``
     - RW
     - 4,096
     - Length of a view in cycles, 1,100 to 2^32 - 1
   * - 0x010
     - ``TIME``
     - RO
     - 0
     - Time base, the number of cycles since the core reset ended,
       modulo 2^32
   * - 0x014
     - ``TRIM_FILL``
     - WO
     - none
     - Writes the value to all 256 trim words of every slice. The access
       completes when every slice has written its last word (about 2,100
       cycles). Reads return 0.

Slice registers
~~~~~~~~~~~~~~~

Slice s is at 0x1000 x (s + 1).

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``SLICE_CTRL``
     - RW
     - 1
     - Bit 0 ``hit_enable``: 1 takes the slice's hit stream, 0 ignores it.
       Halo hits from the north neighbor are still taken and decided.
   * - 0x004
     - ``WINDOW``
     - RW
     - 16
     - Bits 4:0, the coincidence window W in cycles, 1 to 16 and at most
       ``WINDOW_SLOTS``. Every slice must hold the same W, because the
       border decisions of two neighbors are timed by it.
   * - 0x020 + 4k
     - ``THRESH0`` to ``THRESH7``
     - RW
     - 1,024 x (k + 1)
     - Bits 15:0, energy threshold T[k] of bin k
   * - 0x040
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``running``, bit 1 ``clearing``, bit 2 ``draining``, bit 3
       ``bank`` (the bank being counted), bit 8 reserved and read as 0 in
       the base revision, other bits 0. In the respin, bit 8 is the sticky
       saturation bit: it is set when a count write of this slice finds its
       count at 65,535, and cleared by the core reset and at every view
       cut. A saturation in the cycle of a cut sets it. Stepping B has the
       sticky bit as the respin does.
   * - 0x080
     - ``HITS``
     - RO
     - 0
     - Own hits taken
   * - 0x084
     - ``HALO_HITS``
     - RO
     - 0
     - Halo hits received from the north neighbor's row 0, also those
       dropped
   * - 0x088
     - ``PHOTONS``
     - RO
     - 0
     - Count writes issued, also those that find the count at 65,535
   * - 0x08C
     - ``PILEUP``
     - RO
     - 0
     - Close records of either lane rejected as piled up. A cluster at a
       border can add to this counter in both slices.
   * - 0x090
     - ``BELOW``
     - RO
     - 0
     - Close records of either lane with a charge below T[0]. A cluster
       at a border can add to this counter in both slices.
   * - 0x094
     - ``HALO_DROPS``
     - RO
     - 0
     - Halo hits dropped because no border slot was free
   * - 0x098
     - ``COUNT_DROPS``
     - RO
     - 0
     - Count requests dropped at the latency bound or because the count
       queue was full, and count writes refused because the drain of their
       bank had begun or a clear was running. In stepping B a request that
       passes its last cycle enters the overflow store instead, and the
       counter counts requests that find their queue or the store full and
       old-view entries still in the store when their bank's drain begins.
       Legal traffic causes none of these in stepping B.
   * - 0x09C
     - ``BORDER_UNMATCHED``
     - RO
     - 0
     - Yours decisions that matched no held entry (they are counted)
   * - 0x0A0
     - ``BORDER_ALONE``
     - RO
     - 0
     - Held entries that found no decision (their own copy is counted).
       Slice 0 has no south neighbor, so there it counts every cluster
       that lies wholly in row 0.
   * - 0x0A4
     - ``STORE_PEAK``
     - RO
     - 0
     - Stepping B only. Bits 4:0, the highest number of entries in the
       slice's overflow store since the counters were last cleared, entries
       whose write is in flight included, other bits 0. It does not wrap.
       Legal traffic never takes it above 15. In 1.0 the offset is not
       listed and an access to it is refused.
   * - 0x400 + 4p
     - ``TRIM[p]``
     - RW
     - none
     - Trim word of pixel p: bits 15:0 gain (unsigned, 4.12), bits 31:16
       offset (signed)

The counters other than ``STORE_PEAK`` are 32 bits wide and wrap. They are cleared by a core reset and
when a start of acquisition begins its clear.

The calibrated amplitude of a hit is ((amplitude x gain) >> 12) + offset,
clamped to 0 to 16,383. The trim memory is not initialised: write it, for
example through ``TRIM_FILL``, before acquisition.

The bin of a photon is the highest k for which its charge is at least T[k].
A photon whose charge is below T[0] is not counted.

Refused accesses
~~~~~~~~~~~~~~~~

The accesses below complete with PSLVERR and have no effect, except that a
trim write or ``TRIM_FILL`` that meets a core reset may have taken effect, in
whole or in part, because the trim memory keeps its contents; write it
again. A slice
refuses its settings and trim accesses while ``view_run`` is 1 as well,
which matters only for a word that is already on the ring when a start is
written.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Access
     - Refused when
   * - Any access
     - The core side is not ready (below), or a core reset meets the access
   * - Any access
     - ``apb_paddr[1:0]`` is not 0, or ``apb_paddr[15:12]`` is 9 to 15
   * - Any access
     - Its offset is not listed in its block's table
   * - Any write
     - ``apb_pstrb`` is not 4'b1111
   * - Write of ``ID``, ``STATUS``, ``TIME``, a slice's ``STATUS`` or a
       slice counter
     - Always
   * - Write of ``VIEW_PERIOD``
     - The value is below 1,100, or ``CTRL.run`` is 1
   * - Write of ``TRIM_FILL``
     - ``CTRL.run`` is 1
   * - Write of ``WINDOW``
     - The value is outside its range, or ``CTRL.run`` is 1
   * - Write of ``THRESH0`` to ``THRESH7``
     - ``CTRL.run`` is 1
   * - Read or write of ``TRIM[p]``
     - ``CTRL.run`` is 1

APB and the clock-domain crossing
---------------------------------

One access is served at a time. The completer holds ``apb_pready`` low while
the access crosses to the core domain and back. At 900 MHz and 100 MHz the
access phase lasts at most the ``pclk`` cycles below, counted as the APB
standard counts it: from the cycle in which ``apb_penable`` rises to the
one with ``apb_pready`` high, both included. Each figure is the longest
that the bench saw (runs ``registers`` and ``workload``) with one cycle
added for a synchronizer that resolves a cycle late. The first access
after ``presetn`` can take 3 cycles more, while the APB side waits for the
acknowledge to fall, and after a ``presetn`` that cut a ``TRIM_FILL``,
until that fill has ended.

.. list-table::
   :header-rows: 1

   * - Access
     - Longest access phase (``pclk`` cycles)
   * - Top register other than ``TRIM_FILL``
     - 7
   * - Slice register or trim word
     - 10
   * - ``TRIM_FILL``
     - 237

``apb_prdata`` is valid, and ``apb_pslverr`` is meaningful, only in the
cycle with ``apb_psel``, ``apb_penable`` and ``apb_pready`` all 1.

The crossing is a four-phase handshake of levels, request and acknowledge,
each through a two-flop synchronizer. The core side raises a ready level
once it has seen the request low after its reset, and not before 64 core
cycles after the reset has ended. Ready then stays low for at least 67
core cycles (74 ns). At a ``pclk`` of 45 MHz and above that covers the
three ``pclk`` cycles that the APB side needs to see it low and the three
core cycles in which a request that the APB side started meanwhile reaches
the core. While the APB side sees ready low (the core is in reset or has
not yet seen the request low), every access completes with PSLVERR and no
effect. The core's answer registers are not reset by ``rst_n``, so they
hold the answer whose acknowledge is crossing when a core reset begins.

Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - ``rst_n`` alone
     - Stops acquisition and loses the current view and any drain in
       progress. Registers of the core domain, the counters and the register
       ring return to their reset values, and the top runs the clear of a
       start (``STATUS.clearing`` set), with ``CTRL.run`` at 0. An APB
       access that was waiting for the core completes with PSLVERR and no
       effect, except that a trim write or ``TRIM_FILL`` that meets a core
       reset may have taken effect, in whole or in part, because the trim
       memory keeps its contents; write it again. Accesses complete with
       PSLVERR until the core is ready again. Where requests meet gives the
       outcome of an access that the core had answered.
   * - ``presetn`` alone
     - Resets the APB side only. An access that the core side had taken is
       finished there, and its answer is dropped. After ``presetn`` ends the
       APB side waits for the acknowledge to fall before it starts the next
       access, and holds ``apb_pready`` low on an access that arrives
       meanwhile. Acquisition and the drain go on.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - APB access and a core reset
     - An access that the core has not answered when the reset begins,
       including one set up so shortly before the reset that the core sees
       its request only afterwards, completes with PSLVERR and no effect. An
       access that the core has answered completes with that answer (for a
       read, the register's value) or with PSLVERR, as the acknowledge or
       the low ready reaches the APB side first. A write so answered took
       effect before the reset, which then returns the register to its reset
       value. No access is replayed when the reset ends. A trim write or
       ``TRIM_FILL`` that meets a core reset may have taken effect, in whole
       or in part, because the trim memory keeps its contents; write it
       again.
   * - APB access and an APB reset
     - The access is abandoned on the APB side. A write may or may not have
       taken effect, and no later access is affected.
   * - Trim access, WINDOW or THRESH write, or TRIM_FILL while running
     - Refused (see Refused accesses). The hit pipeline keeps the trim
       memory.
   * - Two count increments of one pixel in consecutive cycles
     - Both are counted (same-pixel forwarding).
   * - A stored increment and a queued one for the same count, in stepping B
     - Both are counted, in either order, through the same forwarding.
   * - A count and the drain
     - They use different banks. The 44-cycle bound from a hit pin to its
       count write is shorter than ``DRAIN_LAG``, so every count of a view
       is written before its drain reads the bank. A count request that
       would break the bound is dropped, and a count write into a bank whose
       drain has begun is refused. Both are counted in ``COUNT_DROPS``. In
       stepping B such a request enters the overflow store instead, and
       every stored increment is written before the drain of its bank.
   * - A start and a drain
     - The start waits until ``STATUS.draining`` is 0, which covers the
       drain of a view cut before the stop.
   * - A stop and the view cut
     - A stop that takes effect in the last cycle of a view wins. No cut
       is made, and that view is lost and not drained. A stop whose first
       untaken hit is in the first cycle of the next view leaves the view
       before it whole, and that view is cut and drained on schedule.
   * - A border decision and a held entry
     - Every decision for a key is in the north slice when the key
       resolves, W + 8 cycles after its arrival in the window. Mine drops
       the entry, yours counts the decision's pixel and bin, free counts
       the held copy. A yours decision that matches no entry is counted, a
       mine or free decision that matches no entry is discarded, and an
       entry that finds no decision counts its own copy.
   * - The view cut and open clusters
     - An open cluster is counted in the view of its seed, also when hits
       of the next view join it.

Slice ports
-----------

Every slice port is registered inside the slice, and every top path to a
functional slice port starts or ends at a top flop. The scan chains are the
exception: a die ``scan_in`` reaches the slice's ``scan_in`` through hold
buffers only, and the slice's ``scan_out`` drives the die's ``scan_out``
directly. Slices are identical and are placed
as ``u_slice0`` (south) to ``u_slice7`` (north).

.. list-table::
   :header-rows: 1
   :widths: 34 6 8 52

   * - Port
     - Dir
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - west
     - Core clock, and core reset, active low and synchronous, from a top
       flop
   * - ``slice_id[2:0]``
     - in
     - west
     - Slice number, tied at the top
   * - ``hit_valid``, ``hit_data[31:0]``
     - in
     - west
     - Hit stream after the top's two retiming stages
   * - ``ring_in_valid``, ``ring_in_data[48:0]``
     - in
     - west
     - Register ring word from the top (slice 0) or the slice below
   * - ``ring_out_valid``, ``ring_out_data[48:0]``
     - out
     - west
     - Register ring word to the slice above (or back to the top from
       slice 7)
   * - ``view_run``
     - in
     - west
     - Level: views are being counted. Its rise begins view 0, which no
       ``view_cut`` marks.
   * - ``view_cut``
     - in
     - west
     - Pulse: the hit arriving with it is the first of the next view, and
       the slice's bank bit toggles
   * - ``view_drain``
     - in
     - west
     - Pulse: start draining the bank that is not counting
   * - ``view_clear``
     - in
     - west
     - Pulse: empty the hit pipeline, the window, the border state and
       the count queues, abort a drain in progress, clear the counters, set
       the bank bit to 0 (view 0), and clear both banks (128 cycles)
   * - ``drain_valid``, ``drain_data[31:0]``
     - out
     - east
     - Drain beat of this slice
   * - ``north_halo_in_valid``, ``north_halo_in_data[29:0]``
     - in
     - north
     - Row-0 hit of the north neighbor, seen here as row 32
   * - ``north_dec_out_valid[1:0]``, ``north_dec_out_data[35:0]``
     - out
     - north
     - Border decisions sent north, two lanes (own and border close lanes)
   * - ``south_halo_out_valid``, ``south_halo_out_data[29:0]``
     - out
     - south
     - This slice's row-0 hits, to the south neighbor
   * - ``south_dec_in_valid[1:0]``, ``south_dec_in_data[35:0]``
     - in
     - south
     - Border decisions from the south neighbor
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - west
     - Scan

Slice port timing
~~~~~~~~~~~~~~~~~

A hit at the die pins in cycle c reaches the slice's ``hit_*`` ports in cycle
c + 2 and its input register in c + 3. The top drives ``view_cut`` so that it
reaches the slice's input register in the same cycle as the first hit of the
new view, and ``view_drain`` 48 cycles after ``view_cut``. ``view_clear``
reaches the slice ports 11 cycles after the first cycle of the top's clear,
and ``view_run`` rises there 151 cycles after ``view_clear``. All slices see ``view_*`` in the same
cycle.

A halo hit leaves the north slice's ``south_halo_out`` register, passes two
top flops in the channel and enters the south slice's ``north_halo_in``
register, so it reaches the south slice's window exactly 4 cycles after it
left the north slice's calibration stage, in the same cycle as the north
slice's own copy reaches its own window. Decisions pass one top flop in the
channel. The register ring passes one top flop between slices.

Halo word (``*_halo_*_data[29:0]``): bits 2:0 column, 14:3 time stamp, 28:15
calibrated amplitude, 29 view bit.

Decision word, one per lane (lane n in bits 18n+17:18n): bits 1:0 kind (0
mine, 1 yours, 2 free), 7:2 key arrival cycle (low 6 bits), 10:8 key column,
13:11 column of the winner (yours only), 16:14 bin (yours only), 17 view bit.
The view bit is that of the south cluster's seed. The key column is carried
but not compared, because a slice takes at most one halo hit per cycle.

Ring word (``ring_*_data[48:0]``): bits 31:0 data, 41:32 word address within
the slice (``apb_paddr[11:2]``), 44:42 slice, 46:45 command (0 read, 1
write, 2 trim fill to every slice), 47 done, 48 error. A slice serves a
read or write word whose slice field is its ``slice_id`` and whose done bit
is 0, and may hold it for some cycles to do so. It then sets done, sets
error where the access is refused, and for a read puts the register's value
in the data field. Every slice serves a trim fill. Only one word is on the
ring at a time.
