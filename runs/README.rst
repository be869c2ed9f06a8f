Runs
====

Every figure is at the slow corner (1.08 V, 125 C) with 5% OCV and the limits' uncertainty,
with ideal clocks and parasitics estimated from placement, unless the stage says otherwise. The
rows signoff-1, repair-1 and signoff-3 are sign-off's own figures on the routed block, with
propagated clocks and extracted parasitics; the DRC of signoff-1 and repair-1 had not finished.
Hold is the fast-corner figure with ideal clocks before the clock tree, and sign-off's after
routing. Overflow is from a trial global route of that placement, or from the flow's global
route. ``runs/place.png`` is the placement picture of place-6, written by ``flow/pim/image.py``
(``make place-image``), and ``runs/final.png`` the base block of release-12, drawn from its database by
``flow/pim/layout_dump.tcl`` and ``flow/pim/layout_image.py`` (``make layout-image``); both are
900 x 600 pixels.
``runs/signoff.csv`` is written by ``signoff run --record``, here by run release-12 on both revisions.
Run bench-time (``runs/bench_time.rst``) measured the bench's eleven runs against their 40 s budget
and is not a flow run, so it has no row below. Neither have runs repeat-1 to repeat-4
(``runs/repeat.rst``), which compared global placements byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - core_clk WNS / TNS (ns)
     - sdh_clk, pclk WNS (ns)
     - Hold (ns)
     - Overflow
     - Utilization start / placed
     - Cells
     - Record
   * - synth-1
     - d1ff064
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 26,509 logic
     - synth_sizing
   * - synth-2
     - fcb8c1a
     - synthesis, PTR_LANES 8 and 4
     - 
     - 
     - 
     - 
     - 
     - 29,428 and 28,440 logic
     - synth_sizing
   * - place-1
     - d1ff064
     - detailed placement
     - -0.481 / -29.9
     - +1.394, +3.602
     - -0.266
     - 
     - 51.8% / 56.1%
     - 36,500 placed
     - place_1_loop
   * - place-3
     - fcb8c1a
     - detailed placement, trial global route
     - +0.119 / 0
     - +1.453, +4.398
     - -0.281
     - 12,220
     - 51.9% / 56.6%
     - 40,812 placed
     - place_3_6
   * - place-4
     - fcb8c1a
     - detailed placement
     - +0.322 / 0
     - +1.394, +4.253
     - -0.245
     - 
     - 51.9% / 56.4%
     - 40,646 placed
     - place_3_6
   * - place-5
     - fcb8c1a
     - detailed placement
     - +0.244 / 0
     - +1.556, +4.454
     - -0.231
     - 
     - 51.9% / 56.4%
     - 40,616 placed
     - place_3_6
   * - place-6
     - fcb8c1a
     - detailed placement, trial global route
     - +0.348 / 0
     - +1.492, +4.464
     - -0.324
     - 6,054
     - 51.9% / 56.4%
     - 40,688 placed
     - place_3_6
   * - place-7
     - fcb8c1a
     - detailed placement, trial global route
     - +0.128 / 0
     - +1.858, +4.705
     - -0.074
     - 2,701
     - 51.9% / 57%
     - 41,810 placed
     - place_7_8
   * - place-8
     - f22992b
     - detailed placement, trial global route
     - +0.378 / 0
     - +1.362, +4.325
     - -0.094
     - 0
     - 51.9% / 57%
     - 42,108 placed
     - place_7_8
   * - signoff-1
     - f22992b
     - routed, GDS, sign-off (extracted)
     - -1.583 / -6.366
     - met, met
     - met (shift -0.008)
     - 0
     - 51.9% / 
     - 29,948 logic
     - signoff_1
   * - repair-1
     - f22992b
     - post-route repair, sign-off (extracted)
     - -0.253 / -4.013
     - met, met
     - met (shift -0.008)
     - 0
     - 51.9% / 
     - 29,948 logic
     - repair_1
   * - repair-2
     - f22992b
     - second post-route repair, sign-off slack only
     - -0.001 / -0.001
     - met, met
     - met (shift -0.008)
     - 0
     - 51.9% / 
     - 29,948 logic
     - repair_1
   * - place-9
     - f22992b
     - detailed placement (flow of dc87194)
     - +0.218 / 0
     - +1.394, +4.426
     - 
     - 
     - 51.9% / 
     - 
     - cts_3
   * - signoff-2
     - f22992b
     - routed, GDS (stopped in repair)
     - 
     - 
     - 
     - 
     - 51.9% / 
     - 29,948 logic
     - signoff_3
   * - signoff-3
     - f22992b
     - routed, two repair rounds, sign-off (extracted)
     - -0.069 / -0.152
     - met, met
     - met
     - 0
     - 51.9% / 
     - 29,948 logic
     - signoff_3
   * - signoff-4
     - f22992b
     - make signoff: routed, two repair rounds, sign-off (extracted)
     - -0.135 / -0.689
     - met, met
     - met
     - 0
     - 51.9% / 
     - 29,948 logic
     - signoff_3
   * - eco-1
     - f22992b
     - ECO revision on signoff-4's block, sign-off (extracted)
     - -0.045 / -0.162
     - met, met
     - met
     - 0
     - 51.9% / 
     - 29,948 logic
     - eco_1
   * - signoff-5
     - 203273c
     - make signoff of 94bd68c: routed, two repair rounds, sign-off (extracted)
     - -0.117 / -0.117
     - met, met
     - +0.050
     - 0
     - 52.0% / 
     - 30,506 logic
     - signoff_5
   * - fix-1
     - 203273c
     - closing fix (pin swap) on signoff-5's block, sign-off (extracted)
     - -0.120 / -0.120
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - signoff_5
   * - fix-2
     - 203273c
     - closing fix (upsizing) on signoff-5's block, sign-off (extracted): SIGNOFF PASS
     - +0.230 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - signoff_5
   * - eco-2
     - 203273c
     - ECO revision on fix-1's block, sign-off (extracted)
     - -0.112 / -0.112
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - eco_2
   * - eco-3
     - 203273c
     - ECO revision on fix-2's block, sign-off (extracted): SIGNOFF PASS
     - +0.230 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - eco_2
   * - drc-extra-1
     - 203273c
     - sign-off's drc with the kit's extra rules on fix-2's GDS: 862 rules, no marker
     - 
     - 
     - 
     - 
     - 
     - 
     - drc_extra
   * - release-1
     - 203273c
     - ``make signoff`` of baf0505 in a clean clone, base to sign-off (extracted): FAIL, 3 pins over their capacitance limit; stopped
     - +0.293 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - release_1
   * - release-2, base
     - 203273c
     - closing fix of 4b3c217 on release-1's second-round block, sign-off (extracted): SIGNOFF PASS, and ``--release`` PASS
     - +0.291 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - release_1
   * - release-2, ECO
     - 203273c
     - ECO revision on release-2's base block, sign-off (extracted): SIGNOFF PASS, and ``--release`` PASS
     - +0.291 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - release_1
   * - release-3
     - 203273c
     - ``make signoff`` of 74de07f in a clean clone, stopped past the clock tree to restart with randomization off
     - 
     - 
     - 
     - 
     - 52.0% / 
     - 
     - release_4
   * - release-4, base
     - 203273c
     - ``make signoff`` of 64341e1 in a clean clone, base to sign-off (extracted): FAIL, one net over its slew limit
     - +0.191 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 30,506 logic
     - release_4
   * - release-4, ECO
     - 203273c
     - ECO revision on release-4's base block, sign-off (extracted): FAIL, electrical and recovery
     - -0.730 (recovery) / -40.59
     - 
     - 
     - 
     - 52.0% / 
     - 30,506 logic
     - release_4
   * - trial-1
     - 203273c
     - first repair round of release-4's base with buf_1 barred, sign-off's parasitics
     - -0.025 / 
     - 
     - +0.048
     - 
     - 52.0% / 
     - 
     - release_4
   * - fix-trial-1
     - 203273c
     - changed closing fix on release-4's second-round block, sign-off (parasitics, electrical, slack): PASS
     - +0.191 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 
     - release_4
   * - eco-trial-2
     - 203273c
     - changed ECO stage on fix-trial-1's block, sign-off (frozen, parasitics, electrical, slack): PASS
     - +0.146 / 0
     - met, met
     - +0.050
     - 
     - 52.0% / 
     - 
     - release_4
   * - release-5
     - 203273c
     - ``make signoff`` of 978ee00 in a clean clone, ended in the second repair round when its machine was replaced
     - 
     - 
     - 
     - 
     - 52.0% / 
     - 
     - release_6
   * - release-6, base
     - 203273c
     - ``make signoff`` of b175c52 in a clean clone, base to sign-off (extracted): FAIL, one setup endpoint
     - -0.007 / -0.007
     - met, met
     - +0.052
     - 
     - 52.0% / 
     - 30,506 logic
     - release_6
   * - release-6, ECO
     - 203273c
     - ECO revision on release-6's base block, sign-off (extracted): SIGNOFF PASS
     - +0.050 / 0
     - met, met
     - +0.052
     - 
     - 52.0% / 
     - 30,506 logic
     - release_6
   * - fix-trial-2
     - 203273c
     - closing fix of 786c0c0 (0.25 ns margin, two passes) on release-6's second-round block, sign-off (extracted): every check passed but the record comparison with release-2's figures
     - +0.215 / 0
     - met, met
     - +0.052
     - 
     - 52.0% / 
     - 
     - release_6
   * - eco-trial-3
     - 203273c
     - ECO revision on fix-trial-2's block, sign-off (extracted): every check passed but the record comparison with release-2's figures
     - +0.203 / 0
     - met, met
     - +0.052
     - 
     - 52.0% / 
     - 
     - release_6

   * - layout-19
     - 39f58c4
     - ``make finish repair`` of 39f58c4 in a clean clone, stopped in the second repair round
     - -0.01 at the second round's start (extracted)
     - 
     - 
     - 0
     - 
     - 39,054 synthesized
     - release_7
   * - release-7
     - 0891f17
     - ``make signoff`` of 0891f17 in a clean clone, stopped in the closing fix (DPL-0036)
     - -0.181 at the closing fix's start (extracted)
     - 
     - 
     - 0
     - 
     - 
     - release_7
   * - release-7b, base
     - 0891f17
     - closing fix and ``make signoff-checks`` of a7ab601 on release-7's second-round block, sign-off (extracted): FAIL, fanout of five clock buffers
     - +0.258 / 0
     - met, met
     - +0.050
     - 0
     - 52.2% / 
     - 30,916 logic
     - release_7
   * - release-7b, ECO
     - 0891f17
     - ECO revision on release-7b's base block, sign-off (extracted): FAIL, the same five pins
     - +0.258 / 0
     - met, met
     - +0.050
     - 
     - 52.2% / 
     - 30,916 logic
     - release_7
   * - release-8
     - 0891f17
     - ``make signoff`` of a7ab601 in a clean clone, stopped after 31 min
     - 
     - 
     - 
     - 
     - 
     - 
     - release_7
   * - release-9, base
     - 0891f17
     - ``make signoff`` of 339ed00 in a clean clone, base to sign-off (extracted): FAIL on clock slew at two pins, stopped during DRC
     - +0.282 in the fix's view, met at sign-off (36 of 36)
     - 
     - 
     - 
     - 
     - 
     - release_7
   * - release-9b, base
     - 0891f17
     - closing fix and ``make signoff-checks`` of e4fcb88 on release-9's second-round block, sign-off (extracted): SIGNOFF PASS
     - +0.284 / 0
     - met, met
     - +0.043
     - 0
     - 52.2% / 
     - 30,916 logic
     - release_7
   * - release-9b, ECO
     - 0891f17
     - ECO revision on release-9b's base block, sign-off (extracted): SIGNOFF PASS
     - +0.284 / 0
     - met, met
     - +0.051
     - 
     - 52.2% / 
     - 30,916 logic
     - release_7
   * - release-10, base
     - 0891f17
     - ``make signoff`` of d23623e in a clean clone, sign-off (extracted): SIGNOFF PASS, ``--release`` PASS; own skew script FAIL at the slow corner (insertion 3.134 ns, skew 0.881 ns)
     - +0.282 / 0
     - met, met
     - +0.026
     - 0
     - 52.2% / 
     - 30,916 logic
     - release_7
   * - release-10, ECO
     - 0891f17
     - ECO revision on release-10's base block, sign-off (extracted): SIGNOFF PASS, ``--release`` PASS; own skew script FAIL as on the base
     - +0.282 / 0
     - met, met
     - +0.050
     - 
     - 52.2% / 
     - 30,916 logic
     - release_7
   * - release-11, base
     - 0891f17
     - ``make signoff`` of 9c7112b in a clean clone, routed base before repair: slow insertion 2.607 ns, skew 0.672 ns (own skew script, flow parasitics); stopped in the second repair round
     - -1.32 at the first repair round
     - 
     - 
     - 
     - 52.2% / 
     - 
     - release_7
   * - release-12, base
     - 6fc6d03
     - ``make signoff`` of 6fc6d03 in a clean clone, sign-off (extracted): SIGNOFF PASS, ``--release`` PASS; every own check passes (slow insertion 2.524 ns, skew 0.284 ns)
     - +0.239 / 0
     - met, met
     - +0.026
     - 0
     - 52.2% / 
     - 30,877 logic
     - release_7
   * - release-12, ECO
     - 6fc6d03
     - ECO revision on release-12's base block, sign-off (extracted): SIGNOFF PASS, ``--release`` PASS; every own check passes (6 of 46,487 cells disturbed)
     - +0.239 / 0
     - met, met
     - +0.055
     - 
     - 52.2% / 
     - 30,877 logic
     - release_7
   * - drc-extra-3
     - 6fc6d03
     - sign-off's drc with the kit's extra rules on release-12's repaired base GDS: 862 rules, no marker
     - 
     - 
     - 
     - 
     - 
     - 
     - drc_extra
   * - drc-extra-4
     - 6fc6d03
     - the same on release-12's ECO GDS: 862 rules, no marker
     - 
     - 
     - 
     - 
     - 
     - 
     - drc_extra

Place-2 was a global placement only, used to develop the pin and channel checks, and decided
nothing. Placed cell counts include scan flops, clock gates, fill-free repair buffers and ties.

.. list-table:: Clock tree runs (project's skew script, placement parasitics)
   :header-rows: 1

   * - Run
     - Start
     - Insertion max slow / fast (ns)
     - Skew slow / fast (ns)
     - Port registers from mean (ns)
     - Setup slow, hold fast, core_clk (ns)
     - Record
   * - cts-1
     - place-6
     - 3.467 / 2.005
     - 0.794 / 0.630
     - +0.209 / +0.186
     - +0.077, +0.031
     - cts_1
   * - cts-2 (t13)
     - place-6
     - 2.552 / 1.305
     - 0.259 / 0.239
     - +0.093 / +0.148
     - +0.060, +0.053
     - cts_2
   * - signoff-1 tree
     - place of signoff-1
     - 2.915 / 1.444
     - 0.385 / 0.251
     - +0.105 / +0.123
     - met with margin at global route
     - signoff_1
   * - signoff-1, routed
     - signoff-1
     - 3.076 / 1.484 (extracted)
     - 0.436 / 0.306
     - -0.199 / +0.127
     - see signoff-1
     - signoff_1
   * - repair-1, routed
     - repair-1
     - 3.081 / 1.485 (extracted)
     - 0.437 / 0.308
     - -0.199 / +0.115
     - see repair-1
     - repair_1
   * - cts-3 (c5)
     - place-9
     - 2.479 / 1.293
     - 0.245 / 0.293
     - +0.076 / +0.177
     - +0.070, met
     - cts_3
   * - cts-4
     - scripts of 8870642
     - 2.476 / 1.279
     - 0.249 / 0.292
     - +0.052 / +0.156
     - not read
     - signoff_3
   * - signoff-3, routed
     - signoff-3
     - 2.686 / 1.182 (extracted)
     - 0.801 / 0.293
     - -0.369 / -0.122
     - see signoff-3
     - signoff_3
   * - signoff-3, second repair round
     - signoff-3
     - 2.678 / 1.177 (extracted)
     - 0.501 / 0.221
     - +0.101 / +0.059
     - see signoff-3
     - signoff_3
   * - signoff-4, second repair round
     - signoff-4
     - 3.126 / 1.524 (extracted)
     - 0.460 / 0.367
     - +0.111 / +0.166
     - see signoff-4
     - signoff_3
