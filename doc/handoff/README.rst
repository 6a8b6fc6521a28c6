Hand-off
========

The hand-off holds the base, the respin and stepping B, each at both
levels. The base is release 1.0's slice and its die, whose routed top
takes the view cut at a stop and the APB access across a core reset in
spare cells. The respin is the metal-only revision, in which the tie toggle
and the sticky saturation bit are made in spare cells on release 1.0's
routed slice, and its die is the base die's top with the respin slice in
its eight places. Stepping B is a new layout
of both levels from its own RTL, whose outline goals are still open
(specification, Stepping B). Each has one folder per level under
``build/handoff/``:

* ``base/csc_slice`` and ``base/csc_die``
* ``respin/csc_slice`` and ``respin/csc_die``
* ``b/csc_slice`` and ``b/csc_die``

``doc/handoff/MANIFEST.tsv`` lists every delivered file with its size and
hash, so that you can tell whether a rebuilt hand-off is the one that was
released.

Files of a level
----------------

``LEVEL`` stands for ``csc_slice`` or ``csc_die``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``LEVEL.odb``
     - Routed database, as the final stage of the layout flow wrote it
   * - ``LEVEL.gds``
     - Layout. The die's GDS contains the GDS of its own revision's slice,
       placed eight times.
   * - ``LEVEL.lef``
     - Abstract with the outline and pins. Every layer that the level uses
       is blocked over the whole outline, so the level above reaches the pins
       from the edges.
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - Timing model of each corner, written with the kit's SS, TT and FF
       libraries. The die's models are written with the slice models of the
       same revision and corner.
   * - ``LEVEL.v``
     - Routed netlist
   * - ``LEVEL.spef``
     - Extracted parasitics. The kit has one set of extraction rules, so this
       file serves every corner.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of the functional and the scan shift mode, each as one
       file that needs no other file. Every port budget counts from the
       mean clock arrival at the level's registers. For each clock the file
       names the register whose arrival on the routed layout is nearest that
       mean at every corner (``-reference_pin``), so time it with propagated
       clocks.
   * - ``LEVEL_xor.txt``
     - Levels changed in metal only (both respin levels and the base die).
       Layer XOR of release 1.0's GDS and the level's below M1, with the
       shape counts and the differences of each layer.
   * - ``LEVEL_spares.txt``
     - The same levels. Spare cells taken by the metal-only change, the
       spares left and their reach against 20 um, ending in the report's
       verdict: a pass, or a miss that ``signoff/pending`` lists with its
       figure.
   * - ``manifest.sha256``
     - SHA-256 of each file above, read by the hand-off check

Each timing model is written in a session of its own, with only that
corner's libraries loaded. With several corners loaded, the fast model takes
the slow clock-to-output, which would hide hold violations at the next
level.

The base die's top keeps release 1.0's placement, layers below M1, pins and
abstract. Three of its spare cells are connected in metal, so its database,
netlist, parasitics and GDS are new. The respin die's top is the base
die's, and its timing models differ because they contain the respin slice.
Its constraints equal the base die's.

Building and checking
---------------------

``make signoff`` builds every level and revision from a clean checkout and
ends with the project's own checks, which include ``make handoff`` and
``make handoff-compare``. To take the hand-off again from routed results that
are already built, run::

   make handoff handoff-compare

``make handoff`` copies and writes the files, then reads each level back. The
check compares every file with ``manifest.sha256``, the netlist's ports with
the pins of the abstract and of each timing model, the abstract, the GDS and
the database with the outline of the routed DEF, and reads each mode's
constraints alone in the open timer, after the netlist and libraries and
without the sign-off command's helper. The read must print nothing, and
every port but the clocks and the inputs held by case analysis must have its
delay. For a level changed in metal it
also requires a layer XOR with no difference on any layer and a spare-usage
report that names the level and ends in a pass or in a miss listed in
``signoff/pending``. Both reports are taken as they were built, and a
missing one stops the hand-off with the goal that writes it (``make
xor-slice``, ``make xor-die``, ``make xor-mend`` or ``make spare-usage``).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Goal
     - What it does
   * - ``make handoff``
     - Both revisions of both levels, each checked
   * - ``make handoff-base``, ``make handoff-respin``
     - One revision
   * - ``make slice-handoff``, ``make die-handoff``
     - One level of the base
   * - ``make slice-respin-handoff``, ``make die-respin-handoff``
     - One level of the respin
   * - ``make handoff-manifest``
     - Writes ``doc/handoff/MANIFEST.tsv`` from ``build/handoff``
   * - ``make handoff-compare``
     - Compares ``build/handoff`` with ``doc/handoff/MANIFEST.tsv``
   * - ``make handoff-selftest``
     - Breaks one file at a time in copies of both slice folders and
       requires the check to fail on each
   * - ``make handoff-compare-selftest``
     - Requires the comparison to pass on reports that name another checkout
       folder, and to fail on a copy with one byte changed, one file removed,
       one file added, one XOR count changed, and on a manifest cut short

The logs, stamps and scratch files of these goals are kept in
``build/handoff_work``, so that ``build/handoff`` contains only delivered
files.

Manifest
--------

The first line of ``MANIFEST.tsv`` names the command that wrote it and the
commit that the hand-off was built from. After you build the hand-off from a
commit that is to be released, write the manifest with::

   make handoff-manifest HANDOFF_COMMIT=<commit>

and commit it. Without ``HANDOFF_COMMIT`` the checked-out commit is taken.
Each further line describes one file.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Column
     - Meaning
   * - ``revision``
     - ``base`` or ``respin``
   * - ``level``
     - ``csc_slice`` or ``csc_die``
   * - ``path``
     - Path below ``build/handoff``
   * - ``bytes``
     - Size
   * - ``sha256``
     - SHA-256 of the whole file
   * - ``repeat``
     - ``exact`` for a file that a rebuild gives bit for bit, or else the
       reason why it cannot
   * - ``compared_sha256``
     - For a file that is not exact, SHA-256 of the part that does repeat

``make handoff-compare`` fails when a listed file is missing, when a file in
``build/handoff`` is not listed, when an exact file differs in size or hash,
when the repeating part of another file differs, and when the manifest
cannot be read. It prints one line for each file, and for a file that is not
exact it prints the reason.

Files that cannot repeat
------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - File
     - Reason
     - Compared
   * - ``REVISION/LEVEL/LEVEL_xor.txt``, ``REVISION/LEVEL/LEVEL_spares.txt``
     - The report names its two layouts by their path, which contains the
       folder of the checkout.
     - With each path cut to its last folder and file name
   * - ``respin/LEVEL/manifest.sha256``, ``base/csc_die/manifest.sha256``
     - It holds the hashes of the two reports.
     - In the lines of the other files

Every other file repeats bit for bit. The GDS is written without time
stamps, and the layout tool writes no date into the database, netlist,
parasitics, abstract or timing models. Before stepping B joined it, the
hand-off of release 1.0 was built twice from the same routed results, and
all 48 files were equal. The base levels were also
rebuilt from RTL in a clean checkout in another folder, and their routed
results and views were equal to those of the first build. A layer XOR report
written in another checkout passes the comparison.

Note that each file written by the layout tool carries the tool's version in
its first line. The manifest therefore holds for the tool versions listed in
`tools/README.rst <../../tools/README.rst>`__, and a new version changes
every such file.
