# Doorway-PIM

Doorway-PIM is one slice of the SDH-to-OTN pointer interworking mapper. It takes two STM-16
streams from the SDH framer as 32-bit words at 77.76 MHz, interprets the 32 AU-4 pointers,
extracts up to eight VC-4-4c (or two VC-4-16c) into elastic stores of 16 two-port SRAMs, and
answers the ODTU multiplexer's requests with GMP-distributed 16-byte words and JC bytes for
the eight tributary slots of one ODU2, at one answer per 136.08 MHz core cycle. It also
carries the egress demapper's 144-bit bus across the slice in two register stages. The block
is closed flat in IHP SG13G2 as the level `pim`. The ECO revision `pim_eco`, for the final top
floorplan, raises the ODTU budgets to 50% and moves the pass-through exit to the south edge.

![routed block](runs/final.png)

The base block of release 1.0 (run release-2), drawn from its database: the 16 SRAMs in two columns
of face-to-face pairs, labelled by bank (B) and word (W), with the pin edge of each macro drawn dark,
and the standard cells coloured by unit. Gates without a hierarchical name are given the unit of
the registers they connect to. The SDH streams enter on the west edge and pass the pointer
interpreters, payload extractors and write queues of the west strip into the four pin channels;
words leave through the read control, GMP distributor and Cm engine of the east strip to the ODTU
pins on the east edge. Supply stripes and signal wires are not drawn.

## Targets and results

RTL from commit 203273c, scripts from commit 4b3c217. Both columns come from the release runs
(runs/release_1.rst). Run release-1, one `make signoff` in a clean clone of baf0505, built the base
block to GDS through both post-route repair rounds and the closing fix; its sign-off found three pins
over their capacitance limit and the run was stopped. Run release-2 took release-1's second-round block
and ran `make fix`, `make layout-image` and `make signoff-checks` of 4b3c217, whose only change to the
flow is the closing fix: the base's sign-off and own checks, the ECO revision with its sign-off and own
checks, and the views of both. "Sign-off" means the `signoff` command's own check; the other figures are
the project's own scripts.

| Target | Required | Base (pim) | ECO (pim_eco) |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 7.348 ns, 0.22 ns uncertainty | +0.291 ns (sign-off) | +0.291 ns (sign-off) |
| sdh_clk, pclk setup; shift mode | 12.86 ns, 20 ns; 40 ns | met (sign-off) | met (sign-off) |
| Hold, fast corner, both modes | >= 0 | +0.050 ns (sign-off) | +0.050 ns (sign-off) |
| ODTU port budgets | 40% base, 50% ECO | met (sign-off) | met at 50% (sign-off) |
| Slew, capacitance, fanout | none over | none (sign-off) | none (sign-off) |
| core_clk insertion delay, slow / fast | <= 3.0 ns | 2.591 / 1.132 ns (skew script) | 2.591 / 1.132 ns (skew script) |
| core_clk register skew, slow / fast | <= 0.6 ns | 0.412 / 0.179 ns (skew script) | 0.412 / 0.179 ns (skew script) |
| Port registers from the mean arrival | within 0.3 ns | +0.181 / +0.063 ns (skew script) | +0.181 / +0.062 ns (skew script) |
| Capture clock after B_CLK | 0 to 0.3 ns | 0.143 to 0.178 ns slow, 0.062 to 0.087 ns fast (skew script) | 0.143 to 0.178 ns slow, 0.062 to 0.087 ns fast (skew script) |
| DRC (main rules), LVS, antennas | clean | clean (sign-off) | clean (sign-off) |
| Static IR drop per rail | <= 3% | VDD 0.197%, VSS 0.211% (sign-off ir) | VDD 0.197%, VSS 0.211% (sign-off ir) |
| Die area (goal) | 4,075,000 to 4,116,000 um2 | 4,115,876 um2 (sign-off goals) | frozen outline |
| Size | about 31,000 cells (ceiling 62,000) | 30,506 logic cells (sign-off size) | 30,506 logic cells (sign-off size) |
| Utilization at start, aspect | 52%, 1.6:1 | 52.0%, 1.597 (floorplan check) | frozen |
| Scan | 8 chains within 10%, shift simulation | 8 chains of 869 or 870 flops, shift simulation passes | shift simulation passes, no new flop (disturbed-cell check) |
| Latency, throughput | <= 8 cycles, one answer per cycle | 7 cycles, 100% (sign-off bench) | same RTL |
| Equivalence to the RTL; to the frozen RTL | proved | pass (sign-off equiv) | pass, and frozen 9 of 9 (sign-off) |
| Disturbed standard cells | <= 4% (ECO) | | 1 of 45,467 (0.00%) (own check) |
| Exit pins | west edge (base), west half of the south edge (ECO) | west edge (floorplan check) | west half of the south edge (floorplan check) |
| Mutants, coverage | sign-off's bars | pass, 28 of 30 and 19 of 20 in control logic, 100% lines and branches (sign-off) | pass (sign-off) |
| Power, workload at the typical corner | | 49.63 mW (sign-off power) | 49.72 mW (sign-off power) |

## Release

Release 1.0 is commit 4b3c217, with the databases and views of runs release-1 and release-2
(runs/release_1.rst). Both revisions are signed off: sign-off gave SIGNOFF PASS
for `pim` (29 checks) and for `pim_eco` (30 checks, frozen 9 of 9, equivalence to the frozen RTL), the
project's own checks pass on both blocks, the views of both are built and checked, and `signoff run
--release` then gave SIGNOFF PASS on both configurations (30 and 31 checks). `runs/signoff.csv` is
recorded from release-2.

It was not built by one `make signoff`, as the release run should be. Release-1, the one-piece run of
baf0505, failed the base's sign-off on three pins over their capacitance limit (worst 314.1 fF against
300 fF), which the closing fix of that commit could not mend; the fix was changed in 4b3c217 and run on
release-1's second-round block, and every step from the closing fix on then ran in release-2. The
scripts before the closing fix are the same in both commits.

The next one-piece run, release-4 (`make signoff` of 64341e1, whose flow differs from 4b3c217 only
in running with address randomization off), failed the base's sign-off too, on one net over its
slew limit (3.595 ns against 2.507 ns behind an `sg13g2_nand4_1`), with setup at +0.191 ns and hold
at +0.050 ns (runs/release_4.rst). Its ECO revision, built on that block, failed on the same net and
on a recovery path (-0.730 ns) through a buffer that the ECO stage had put into the core reset tree.
The closing fix, the repair rounds and the ECO stage were changed for these causes, and each change
was tried on release-4's databases.

Release-6, one `make signoff` of b175c52 with those changes, failed the base's sign-off on one setup
endpoint by 0.007 ns, the write-pointer decode of tributary 6, after the closing fix had read
+0.124 ns before routing its resized cells again (runs/release_6.rst). Every other check passed on
the base. The ECO revision built on that block gave SIGNOFF PASS (setup +0.050 ns, 2 of 45,398 cells
disturbed). A release needs both revisions, so release 1.0 stays as above. The closing fix now sizes
to a 0.25 ns margin and runs twice (786c0c0). On release-6's second-round block it gave setup
+0.215 ns at sign-off (run fix-trial-2), and full sign-off runs of that block and of the ECO revision
built on it (run eco-trial-3, setup +0.203 ns) passed every check but the comparison with release-2's
recorded figures, which a release run replaces by recording its own. No `make signoff` has run with
that change.

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the full-size RTL with all
16 macros (RTL frozen at f22992b; the changes since, each with its report line, are in 203273c), the
self-checking bench (eleven runs in 26.7 s, runs/bench_time.rst), mutation and coverage, constraints
for both modes, the floorplan with the outline frozen as numbers, placement, clock trees, routing,
post-route repair and the closing fix, the base revision's sign-off and own checks, the ECO revision's
sign-off and own checks, and the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three
corners each written in its own session, SPEF, SDC, pin order file), built with sign-off's parasitics
and passing their own consistency check, all in run release-2. The kit's extra DRC rules ran clean on
the base block of fix-2 (runs/drc_extra.rst). CI (`.ci/run`) passed on a clean clone of c01761a
with an empty HOME in 7 min 6 s, on eight pinned cores.

Open:

- The release was not built by one `make signoff` run (section Release). Release-6, the one-piece
  run of b175c52, failed the base's sign-off by 0.007 ns on one setup endpoint (runs/release_6.rst),
  and release-4 before it on one net over its slew limit (runs/release_4.rst). The closing fix was
  changed for each, and each change passed sign-off's timing and electrical checks on the failed
  run's own blocks, but a one-piece run of 786c0c0 is the next release run. `signoff/pending` lists
  no row for release-6's miss, because sign-off fails a pending row under which nothing fails, and
  setup passed on fix-trial-2's block, the block that the landed flow is expected to reach.
- A rebuild is known to repeat only with the same environment, make command and thread count: the
  flow now runs with address space layout randomization off, since global placement followed the
  heap's addresses, and those still move with the size of the environment (runs/repeat.rst). It was
  shown byte for byte through global route, not through detailed routing. Release-6 printed the
  same repair lines and slacks as release-5 through the second repair round, on another machine and
  at another clone path, but their blocks were not compared. Every other rebuild is a new block that
  needs its own sign-off.
- The kit's extra DRC rules have not run on the release blocks. Runs on release-2's base block and
  on fix-trial-2's block were stopped unfinished, the second with seven of nine parts written and no
  marker in them. They ran clean on fix-2's block (862 rules, runs/drc_extra.rst), and sign-off's
  release leaves them out above 10,000 cells.
- The longest base path is the write-pointer decode from the synchronizers, which the placer puts
  in the west strip, to the read control in the east strip, about 1,470 um apart in release-6, through
  a net of about 380 fF and a chain of nine `sg13g2_xor2_1` (+0.291 ns in release-2, -0.007 ns in
  release-6 before the changed closing fix). Placing the synchronizers at the east end would remove
  it at its cause. That is not done.
- Sign-off's mutant check lists three survivors: 21 and 92 are equivalent, and 6 needs 8,192 negative
  justifications of one tributary, out of the bench's reach (tests/README.rst, section Surviving
  mutants).
- Weaknesses found and not mended: the disturbed-cell check does not count a pin swap as a disturbed
  cell; the bench's catch of two control mutants depends on scenario offsets (runs/bench_time.rst);
  the handed-off SDC sources the `signoff` command's helper for `at_mean_arrival`; the LEF abstract
  carries no antenna figures, so the top must place diodes at the block's pins (integration notes,
  section Antenna figures).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file, top `pim` |
| `model/` | reference model in Python and the case generator |
| `tb/` | self-checking testbench |
| `tests/cases/` | bench scenarios written by `model/gen_cases.py` (generated, committed with it) |
| `tests/reset_xcheck/` | four-state reset simulation in Icarus |
| `tests/floorplan_check/` | floorplan and scan target check on the placed or routed database |
| `tests/scan_shift/` | shift simulation through every chain of the routed netlist (Icarus) |
| `tests/disturbed_cells/` | share of standard cells that the ECO adds, moves or resizes, and its new flops' clocks and chains |
| `tests/clock_skew/` | insertion delay, skew, port registers and capture windows of core_clk |
| `tests/views_check/` | the hand-off views held to each other (ports, directions, pin edges and layers) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `eco/` | ECO revision: the stage script, the south-edge pins, the functional constraints at the ECO's budgets, `eco.mk` |
| `flow/` | flow settings and Tcl scripts by stage (floorplan, pins, grid, scan, placement, clock tree, routing, post-route repair, pictures, hand-off views) |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `runs/` | run table, run records, layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off; only
SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator, Icarus Verilog, KLayout, Python 3 (standard library, and the KLayout module of `$PYTHON_EXE`
for the layout picture) and the IHP SG13G2 PDK
with its SRAMs under `$PDK_ROOT`. Nothing else is installed.

## Test command

    .ci/run

which runs `make ci`: the model's self-test, `signoff run signoff/pim.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, and the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan
check. It took 7 min 6 s on a clean clone of c01761a with an empty HOME, on eight pinned cores.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement, with
the timing report and picture), `make route-trial` (a trial global route of the placement),
`make cts` and `make skew` (the clock tree and the project's skew script), `make route` and
`make finish` (routing, fill, final report and GDS), `make repair` (two rounds of post-route
repair against sign-off's parasitics and the closing fix), `make fix` (the closing fix alone, which
only resizes cells: upsizing for setup to a 0.25 ns margin, and the next size, or a buf_4 where the
family has none, for a driver over its capacitance or slew limit; it runs twice, the second time on
sign-off's extraction of the first),
`make final-checks` (skew and insertion delay on the routed block, the
scan shift simulation, the floorplan and scan check, the model self-test and the four-state
reset simulation), `make model` (regenerates the bench cases), and `make views` and `make views-eco`
(the hand-off views of each revision, integration notes, section Hand-off views).

`make eco` builds the ECO revision in `build/pim/eco` from the base's final database
(`ECO_BASE`, the repaired block by default) and the parasitics that sign-off extracted from it
(`ECO_SPEF`, `build/signoff/parasitics`). `make eco-checks` runs the disturbed-cell check, the
skew script at both corners, the scan shift simulation and the floorplan check on it, and
`signoff run signoff/pim_eco.toml --out build/signoff_eco` signs it off.

`make signoff` rebuilds the base from an empty build folder to GDS, repairs it after routing
(`make repair`), runs `signoff run signoff/pim.toml --record` in both modes at every corner and the
project's own checks, builds the ECO revision on the result (`make eco`), signs it off with
`signoff/pim_eco.toml` and runs its own checks (`make eco-checks`), and builds the hand-off views of
both revisions from sign-off's parasitics. Every step after the base's GDS, also run alone by `make
signoff-checks`, runs whatever the others give, and the target exits non-zero if anything failed. The
base part took 2 h 43 min on eight cores in release-1, and the steps from the closing fix on took
2 h 12 min in release-2, beside the release run of the base. The whole of release-4 took 4 h 51 min,
with other runs beside it for most of that time, and release-6 took 3 h 26 min on a nearly idle
machine.
