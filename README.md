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

The final base block (run fix-2), drawn from its database: the 16 SRAMs in two columns of
face-to-face pairs, labelled by bank (B) and word (W), with the pin edge of each macro drawn dark,
and the standard cells coloured by unit. Gates without a hierarchical name are given the unit of
the registers they connect to. The SDH streams enter on the west edge and pass the pointer
interpreters, payload extractors and write queues of the west strip into the four pin channels;
words leave through the read control, GMP distributor and Cm engine of the east strip to the ODTU
pins on the east edge. Supply stripes and signal wires are not drawn.

## Targets and results

RTL from commit 203273c. The base column comes from run signoff-5 (`make signoff` in a clean clone of
94bd68c: synthesis to GDS, two post-route repair rounds, sign-off and the own checks) and run fix-2
(the closing fix stage of 78ab7a7 on signoff-5's block, then `signoff run --record` and the own checks
with the scripts of 65bcca7). The ECO column comes from run eco-3 (`make eco` of 65bcca7 on fix-2's block, `signoff run signoff/pim_eco.toml --record` and `make eco-checks`). Runs are listed in [runs/README.rst](runs/README.rst).
"Sign-off" means the `signoff` command's own check; the other figures are the project's own scripts.

| Target | Required | Base (pim) | ECO (pim_eco) |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV | 7.348 ns, 0.22 ns uncertainty | +0.230 ns (fix-2, sign-off) | +0.230 ns (eco-3, sign-off) |
| sdh_clk, pclk setup; shift mode | 12.86 ns, 20 ns; 40 ns | met (fix-2, sign-off) | met (eco-3, sign-off) |
| Hold, fast corner, both modes | >= 0 | +0.050 ns (fix-2, sign-off) | +0.050 ns (eco-3, sign-off) |
| ODTU port budgets | 40% base, 50% ECO | met (fix-2, sign-off) | met at 50% (eco-3, sign-off) |
| Slew, capacitance, fanout | none over | none (fix-2, sign-off) | none (eco-3, sign-off) |
| core_clk insertion delay, slow / fast | <= 3.0 ns | 2.499 / 1.115 ns (fix-2, skew script) | same tree (frozen) |
| core_clk register skew, slow / fast | <= 0.6 ns | 0.273 / 0.116 ns (fix-2, skew script) | same tree (frozen) |
| Port registers from the mean arrival | within 0.3 ns | +0.121 / +0.046 ns (fix-2, skew script) | +0.122 / +0.048 ns (eco-3, skew script) |
| Capture clock after B_CLK | 0 to 0.3 ns | 0.141 to 0.176 ns slow, 0.060 to 0.083 ns fast (fix-2) | same tree |
| DRC (main rules), LVS, antennas | clean | clean (fix-2, sign-off) | clean (eco-3, sign-off) |
| Static IR drop per rail | <= 3% | VDD 0.19%, VSS 0.21% (fix-2, sign-off ir) | VDD 0.19%, VSS 0.22% (eco-3, sign-off ir) |
| Die area (goal) | 4,075,000 to 4,116,000 um2 | 4,115,876 um2 (fix-2, sign-off goals) | frozen outline |
| Size | about 31,000 cells (ceiling 62,000) | 30,506 logic cells (fix-2, sign-off size) | 30,506 logic cells (eco-3, sign-off size) |
| Utilization at start, aspect | 52%, 1.6:1 | 52.0%, 1.597 (signoff-5, floorplan check) | frozen |
| Scan | 8 chains within 10%, shift simulation | 8 chains, shift simulation passes (fix-2) | shift simulation passes, no new flop (eco-3) |
| Latency, throughput | <= 8 cycles, one answer per cycle | 7 cycles, 100% (sign-off bench) | same RTL |
| Equivalence to the RTL; to the frozen RTL | proved | pass (fix-2, sign-off equiv) | pass, and frozen 9 of 9 (eco-3, sign-off) |
| Disturbed standard cells | <= 4% (ECO) | | 2 of 45,539 (0.00%) (eco-3, own check) |
| Exit pins | west edge (base), west half of the south edge (ECO) | west edge (floorplan check) | west half of the south edge (eco-3, floorplan check) |
| Mutants, coverage | sign-off's bars | pass (fix-2, sign-off) | pass (eco-3, sign-off) |

## Release

Release 1.0 is not made. Its run, one `make signoff` of both revisions from a clean checkout,
started early in a session, has not run, so no commit is named as the release and
`signoff run --release` has not run on either configuration.

The base revision `pim` is signed off: sign-off gave SIGNOFF PASS on the block of run fix-2 (28
checks, none pending), and the project's own checks pass on it. That block was built by `make
signoff` of 94bd68c through the second post-route repair round (run signoff-5), and the closing fix
stage and sign-off were then run by hand with the scripts of 78ab7a7 and 65bcca7. `make signoff` now
runs the same steps in that order (two repair rounds and the closing fix), builds the ECO revision on
the result and the views of both, and is what the release run will be.

The ECO revision `pim_eco` is signed off as well: sign-off gave SIGNOFF PASS on eco-3 (29 checks,
frozen 9 of 9, equivalence to the frozen RTL), and its own checks pass (2 of 45,539 standard cells
disturbed, skew and insertion, scan shift, floorplan with the south-edge exit). It was built by hand
from fix-2's block with `make eco`, not inside one `make signoff` run.

## What is closed and what is open

Closed: the specification and interface documents, the reference model, the full-size RTL
with all 16 macros (RTL frozen at f22992b; the changes since, each with its report line, are in
203273c), the self-checking bench (eleven runs in 26.7 s, runs/bench_time.rst), mutation and
coverage, constraints for both modes, the floorplan with the outline frozen as numbers, placement,
clock trees, routing, post-route repair and the closing fix, and the base revision's sign-off and
own checks (runs/signoff_5.rst), the ECO revision's sign-off and own checks (runs/eco_2.rst), and
the hand-off views of both revisions (GDS, netlists, LEF, Liberty at three corners each written in
its own session, SPEF, SDC, pin order file), built by `make views` and `make views-eco` with
sign-off's parasitics and passing their own consistency check. CI (`.ci/run`) passed on a clean clone of
0f96af7 with an empty HOME in 8 min 25 s.

Open:

- Release 1.0: the release run (one `make signoff` of both revisions from a clean checkout, then
  `signoff run --release` on each configuration) has not run. The figures above come from
  several runs on the same database chain, listed in runs/README.rst.
- The integration notes still give some figures (pin tables, Liberty arcs and clock-to-output) from
  the views of signoff-4's block, whose pins and outline are those of the final blocks; the final
  views' timing figures are not yet copied in.
- The kit's extra DRC rules have not run on either revision.
- Weaknesses found and not mended: the disturbed-cell check does not count a pin swap as a
  disturbed cell; the bench's catch of two control mutants depends on scenario offsets
  (runs/bench_time.rst); the handed-off SDC sources the `signoff` command's helper for
  `at_mean_arrival`.

The kit's extra DRC rules are left out of the regular sign-off run (`decks.extra_rules = false`),
as sign-off's release does above 10,000 cells, because two of them ran over 80 minutes. The
longest remaining base path, the write-pointer decode from synchronizers that the placer puts in
the west strip to `wp` in the east strip (-0.12 ns before the closing fix, +0.23 ns after), would be
removed at its cause by placing the synchronizers at the east end; that is not done.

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
check. It took 8 min 25 s on a clean clone of 0f96af7 with an empty HOME, on eight pinned cores
shared with other runs.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement, with
the timing report and picture), `make route-trial` (a trial global route of the placement),
`make cts` and `make skew` (the clock tree and the project's skew script), `make route` and
`make finish` (routing, fill, final report and GDS), `make repair` (two rounds of post-route
repair against sign-off's parasitics and the closing fix, which only resizes cells), `make final-checks` (skew and insertion delay on the routed block, the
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
both revisions from sign-off's parasitics. Every step after the base's GDS runs whatever the others
give, and the target exits non-zero if anything failed. The base part took 2 h 46 min on eight cores
(signoff-5); the whole target has not run in one piece.
