Reports of the metal-only changes
=================================

These files are generated. They are copies of the reports that ``make xor``
(``scripts/layer_xor.py``) and ``make spare-usage``
(``scripts/spare_usage.py``) wrote into ``build/xor/`` and ``build/spares/``
in run 43 (the layouts of run 42), with the checkout's folder cut from each
path.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``xor_csc_slice.txt``, ``xor_csc_die.txt``, ``xor_csc_die_mend.txt``
     - Layer XOR of release 1.0's GDS against the respin at each level and
       against the base die, for every layer below M1: shapes in each
       layout, differences and their area
   * - ``spares_csc_slice_tie.txt``, ``spares_csc_slice_sticky.txt``,
       ``spares_csc_slice_respin.txt``, ``spares_csc_die_mend.txt``,
       ``spares_csc_die_respin.txt``
     - Spare cells taken by each revision, the clock leaf and chain place
       of each spare flop in base and revision, the spares left and their
       reach against 20 um
   * - ``spares_summary.txt``
     - One line per level and revision
