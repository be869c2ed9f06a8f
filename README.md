# Doorway-PIM

Doorway-PIM is one slice of the SDH-to-OTN pointer interworking mapper. It takes two STM-16
streams from the SDH framer as 32-bit words at 77.76 MHz, interprets the 32 AU-4 pointers,
extracts up to eight VC-4-4c (or two VC-4-16c) into elastic stores of 16 two-port SRAMs, and
answers the ODTU multiplexer's requests with GMP-distributed 16-byte words and JC bytes for
the eight tributary slots of one ODU2, at one answer per 136.08 MHz core cycle. It also
carries the egress demapper's 144-bit bus across the slice in two register stages. The block
is closed flat in IHP SG13G2 as the level `pim`.

![routed block](runs/final.png)

The routed block after its second post-route repair (run signoff-3), drawn from its GDS: the 16 SRAMs
in two columns of face-to-face pairs, Metal5 (red) along the four pin channels and over the
bands, Metal3 and Metal4 in the west strip (SDH side) and the east strip (read control, GMP,
Cm engine), and the TopMetal1 supply stripes that are the block's power pins.

## Targets and results

Figures come from the RTL of commit `f22992b`, the candidate for RTL freeze, and from two full
builds (runs/signoff_3.rst). Run signoff-4 is `make signoff` in a clean clone of cf1923b whose
clone took the repair-stage scripts of a280cd3 and 05ddcdb before its repair rounds ran; it built
the block to GDS, repaired it, ran sign-off and the own checks, and stopped non-zero. Run
signoff-3 built 2b9e982's placement the same way, with its repair rounds and sign-off run by hand
after the target had stopped in the repair stage. Both differ only in placement, and the table
gives both where their figures differ. Runs are listed in [runs/README.rst](runs/README.rst).
"Sign-off" means the `signoff` command's own check.

| Target | Required | Measured | Run |
|---|---|---|---|
| core_clk setup, slow corner, 5% OCV, 0.22 ns uncertainty | 7.348 ns | -0.135 ns on 8 endpoints; -0.069 ns on 3 | signoff-4; signoff-3 (sign-off slack) |
| sdh_clk, pclk setup | 12.86 ns, 20 ns | met | signoff-4 (sign-off slack) |
| Hold, fast corner, both modes | >= 0 | met (+0.041 ns) | signoff-4 (sign-off slack) |
| Shift mode at 25 MHz | setup and hold met | met | signoff-4 (sign-off slack) |
| core_clk insertion delay | <= 3.0 ns at every corner | 3.126 ns slow (fails), 1.524 ns fast; 2.678 ns slow, 1.177 ns fast | signoff-4; signoff-3 (own skew script, routed) |
| core_clk register skew | <= 0.6 ns | 0.460 ns slow, 0.367 ns fast; 0.501 ns slow, 0.221 ns fast | signoff-4; signoff-3 (own skew script) |
| Port registers from the mean arrival | within 0.3 ns | +0.111 ns slow, +0.166 ns fast; +0.101 ns slow, +0.059 ns fast | signoff-4; signoff-3 (own skew script) |
| Capture clock after B_CLK | 0 to 0.3 ns | 0.167 to 0.175 ns slow, all 16 macros; 0.062 to 0.083 ns fast | signoff-4; signoff-3 (own skew script) |
| Clock-pin slew, typical | <= 150 ps | met | signoff-4 (sign-off clocks) |
| Slew, capacitance limits | none over | 27 pins over slew (worst B_ADDR[2] 1.79 ns against the macro's 0.5952), 3 over capacitance (404.7 fF against 300); 8 and 1 | signoff-4; signoff-3 (sign-off electrical) |
| Size | about 31,000 cells (ceiling 62,000) | 29,948 logic cells at PTR_LANES = 8 | signoff-4 (sign-off size) |
| Starting utilization, aspect | 52%, 1.6:1 | 51.9%, 1.597 | signoff-4 (own floorplan check) |
| Metal5 tracks free over banks 0 and 1 | at least 60% | 83% | signoff-4 (own floorplan check) |
| Global route, detailed route | no overflow, no violation | 0 overflow, 0 router violations | signoff-4 |
| Routing layers, antennas, LVS | Metal1 to Metal5, clean | routing, antenna and LVS pass | signoff-4 (sign-off) |
| DRC | clean | 1 NW.b1 marker below the south-west corner of the macro field (main rules; 154 in signoff-1); strips past the corners added, not yet run. Extra rules: 5 of 6 decks clean in signoff-3, one stopped after 87 minutes | signoff-4, signoff-3 (sign-off drc) |
| Static IR drop | <= 3% per rail | VDD 0.18%, VSS 0.19% | signoff-4 (sign-off ir) |
| Scan | every flop, 8 chains within 10%, shift simulation | 6,937 scan flops, chains of 867 or 868, 2 lockups, shift simulation passes | signoff-4 (own scripts) |
| Latency, pin to pin | at most 8 core cycles | 7 (bench_max_latency_cycles) | sign-off bench |
| Throughput | one answer per core cycle | 100% (bench_answer_rate_pct) | sign-off bench |
| Mutants | 26 of 30 and 14 of 20 in control logic | passes (default draw) | sign-off mutants, CI |
| Coverage | 90% of lines and branches | passes | sign-off coverage |
| Crossings, equivalence | listed and structured; netlist equal to RTL | crossings 9/9, equiv and rtl pass | signoff-4 (sign-off) |
| ECO revision | ODTU 50%, south exit, <= 4% cells | 19 of 45,441 standard cells added, moved or resized (0.04%); `egr_out` on the south edge; sign-off fails only on the base's misses (setup -0.045 ns, 22 slew and 2 capacitance pins, the NW.b1 marker) | eco-1 (runs/eco_1.rst) |

## What is closed and what is open

Closed: the specification and interface documents, the reference model and its generated
bench cases, the full-size RTL with all 16 macros, the self-checking bench (eleven runs, all
passing under sign-off), mutation and coverage, the cell count and `PTR_LANES`, constraints for
the functional and shift modes, the floorplan, pin plan and power grid scripts, placement with a
clean global route, scan stitching in 8 chains with a passing shift simulation, and clock trees
from placed trunks, balanced again on the routed wires, that met the insertion-delay, skew,
port-register and capture-window targets at both corners on the routed block of signoff-3.

The RTL at commit `f22992b` is the candidate for RTL freeze. It holds the last changes that the
runs and the second plan review called for: transport registers at the channel mouths (the
global-route overflow of place-6 and place-7, runs/place_7_8.rst), the POH kept in each
tributary stream, the map sent again after a single-domain reset, and the sdh reset level
synchronized on both edges (design review rows 13 to 16). The full builds since then made no
RTL change. The worst slew misses are on read-address bits that synthesis shares between two
banks, which separate registers per bank would avoid; that change is not made.

Open, each in `signoff/pending` with its figure and run: setup at -0.135 ns on 8 endpoints
(signoff-4), 27 slew and 3 capacitance misses, the slow-corner insertion delay of signoff-4
(3.126 ns; signoff-3 met it at 2.678 ns, and with the fix for signoff-4's placement the tree
reads 2.476 ns before routing, run cts-4, not yet routed), and one NW.b1 marker. The post-route repair does not converge on the long
store nets in two rounds. The kit's extra DRC rules are left out of the regular sign-off run
(`decks.extra_rules = false`), as sign-off's release does above 10,000 cells, because two of them
ran over 80 minutes. The ECO revision was built from signoff-4's block (eco-1) and misses sign-off only where the base does.
The hand-off views (`make views`) have been built and checked only from the routed block of signoff-4. The block is not signed off.

The plan was changed in two places, each recorded in the design review document: the
tributary map travels from pclk to the core domain and from there to the sdh domain, so that
a presetn can never leave the two with different maps, and the justification history reaches
the Cm engine through the fill difference, which already contains every justification byte.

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
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and the IHP SG13G2 PDK
with its SRAMs under `$PDK_ROOT`. Nothing else is installed.

## Test command

    .ci/run

which runs `make ci`: the model's self-test, `signoff run signoff/pim.toml --only
lock,design,bench,mutants,coverage`, the four-state reset simulation, and the flow through global
placement with its checks, `signoff run --early` on the placed database and the floorplan
check. It took 11 min 14 s on a clean clone of 74df1a5 with an empty HOME, on eight cores shared
with a full build.

Other targets: `make synth`, `make floorplan`, `make place` (through detailed placement, with
the timing report and picture), `make route-trial` (a trial global route of the placement),
`make cts` and `make skew` (the clock tree and the project's skew script), `make route` and
`make finish` (routing, fill, final report and GDS), `make repair` (two rounds of post-route
repair against sign-off's parasitics), `make final-checks` (skew and insertion delay on the routed block, the
scan shift simulation, the floorplan and scan check, the model self-test and the four-state
reset simulation), `make model` (regenerates the bench cases), and `make views` and `make views-eco`
(the hand-off views of each revision, integration notes, section Hand-off views).

`make eco` builds the ECO revision in `build/pim/eco` from the base's final database
(`ECO_BASE`, the repaired block by default) and the parasitics that sign-off extracted from it
(`ECO_SPEF`, `build/signoff/parasitics`). `make eco-checks` runs the disturbed-cell check, the
skew script at both corners, the scan shift simulation and the floorplan check on it, and
`signoff run signoff/pim_eco.toml --out build/signoff_eco` signs it off.

`make signoff` rebuilds the block from an empty build folder to GDS, repairs it after routing in
two rounds (`make repair`), runs `signoff run signoff/pim.toml` in both modes at every corner on
the repaired block and then
the project's own checks, and exits non-zero if anything failed. It takes about three hours on
seven cores and runs outside CI.
