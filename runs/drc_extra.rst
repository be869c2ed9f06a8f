Runs drc-extra-1 to drc-extra-4: the kit's extra DRC rules
==========================================================

The regular sign-off runs leave the kit's extra DRC rules out (``decks.extra_rules = false`` in
``signoff/pim.toml``), as sign-off's release does for a block of over 10,000 cells, because they
take close to two hours at this size. This run checked them once on the GDS of run fix-2, with a
scratch copy of ``signoff/pim.toml`` that differs only in ``extra_rules = true``::

    signoff run pim_extra.toml -D variant=fix2 --only drc --out build/signoff_extra

It ran on three pinned cores beside other runs.

::

    PASS  drc          3 of 3 items passed, 6770 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``, and every marker database (front end, back end,
wells and the six parts of the extra rules) is empty. The GDS matched the database (no missing
shape, no differing cell).

.. list-table::
   :header-rows: 1

   * - Block
     - Rules
     - Markers
     - Time
   * - fix-2, main rules (sign-off run of fix-2)
     - main
     - 0
     - part of the full run
   * - fix-2, main and extra rules (this run)
     - 862
     - 0
     - 6,770 s on 3 cores

Not checked: the density rules (``decks.density`` is not set), and the inside of the SRAM macros,
which sign-off treats as black boxes. The run covers fix-2's block only. A later block is checked
with the main rules in its own sign-off run, and with the extra rules only where its record says so.

Run drc-extra-2 started the same check on fix-trial-2's block (runs/release_6.rst) on fourteen
cores, with ``-D variant=repaired --only drc``. It was stopped after 55 minutes, to land the session's
work, with two of the nine marker databases unwritten (extra rules, parts 0 and 4). The seven that
were written (front end, back end, wells, and extra parts 1, 2, 3 and 5) hold no marker. The stopped
run is no result for the extra rules, and their parts 0 and 4 have not run on any block since fix-2.

Run drc-extra-3 checked the extra rules on the released base block, that of run release-12
(runs/release_7.rst), with a scratch copy of ``signoff/pim.toml`` that differs only in
``extra_rules = true``, in a clean clone of 6fc6d03 that reads release-12's build folder::

    signoff run pim_extra.toml -D variant=repaired --only drc --out build/signoff_extra

It ran on three pinned cores beside the release run and took 2,961 s::

    PASS  drc          3 of 3 items passed, 2961 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The deck item reads ``ran 862 KLayout rules``, all nine marker databases (front end, back end, wells
and the six parts of the extra rules) hold no item, and the GDS matched the database. Run drc-extra-4
ran the same check on the ECO revision of release-12, with a scratch copy of ``signoff/pim_eco.toml``
that differs only in ``extra_rules = true``, on the same three cores after the release run::

    signoff run pim_eco_extra.toml --only drc --out build/signoff_extra_eco
    PASS  drc          3 of 3 items passed, 2908 s

It ran the same 862 rules, all nine marker databases hold no item, and the GDS matched the database.
The density rules and the inside of the SRAM macros are not checked on either block.
