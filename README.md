# Bracciano-SCE

Bracciano-SCE is the event-driven sparse convolution engine of a 128x128 neuromorphic
vision sensor, in IHP SG13G2 at a 100 MHz core clock. It takes the pixel arbiter's
32-bit event stream, keeps six INT8 channels and a timestamp for every site, updates
each event's 3x3 neighborhood (decay by elapsed time, weight add with saturation) and
streams the feature map out on a 64-bit valid/ready port. The top, `sparse_conv`,
holds the event FIFO, router, configuration decoder, window sequencer, frame bus
stages, TAP and MBIST controller, and places the hardened partition `quadrant` four
times. Each partition owns a 64x64 quadrant in four 1024x64 banks.

![The final top from make signoff at 57db91a: four partitions, the spine with the FIFO and window buffer turned R90, strips and channel](runs/sparse_conv_final.png)

The partition `quadrant` is signed off: `signoff run signoff/quadrant.toml` gives
SIGNOFF PASS (29 checks pass, among them slack, clocks, electrical, antenna, DRC, LVS,
equivalence, gate-level simulation, mutants and IR) on the databases of closure run 4,
built at `59dfea8` and judged at `07aae97` (`runs/quadrant_route_3.rst`). The top
`sparse_conv` is not signed off. On the closure partitions it reaches the clock tree
(func -0.027 ns, capture +0.129 ns), and its global route does not converge
(`runs/top_route_3.rst`); its last sign-off figures are those of `57db91a`
(`runs/top_route_2.rst`). `make signoff` from one clean checkout has not been run on
these fixes: the partition's run took later commits without rebuilding, since their
changes do not reach the partition's stages.

The partition closed by these changes: each lane keeps its own issue-phase flop, the
two readout port flops stay apart, each lane's weight multiplexer is placed by its
registers instead of in the lane's guide (global route's wire fell from 5.29 m to
2.74 m), a planned reset tree, clock leaf buffers, Metal5 straps over the logic band,
a buffer at every port, and repeated antenna passes in the ECO. RTL changes since the
freeze at `466f4f3` are listed in the specification's section RTL freeze.

## Targets and results

Figures name their source. "Placed" is the slow corner with placement parasitics and
ideal clocks, "tree" adds the built trees, both corners and the flow's scaled wire
estimates, "routed" is extracted with the kit's rules, "sign-off" is `signoff run` on
the final database. Partition rows name closure run 4 (sign-off at `07aae97`, databases from `59dfea8`).
Top rows, unless they say otherwise, are from the `make signoff`
run in a clean checkout at commit `57db91a` (the partition's stages through its ECO at
`f76e918`, with the same inputs), recorded in `runs/eco_2.rst`,
`runs/quadrant_signoff_2.rst` and `runs/top_route_2.rst`. The testbench, coverage and
mutant figures come from the same sign-off runs on the frozen RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 100 MHz | partition -0.427 ns (tree), -1.201 ns (routed), +0.325 ns after the ECO, +0.205 ns at sign-off (run 4); top -0.027 ns after the tree on the closure partitions, not routed; top at `57db91a`: -11.347 ns at sign-off | `runs/quadrant_route_3.rst`, `runs/top_route_3.rst`, `runs/top_route_2.rst` |
| Readout clock, TCK | 80 MHz, 20 MHz, asynchronous | constrained, bounded crossings, except scan data pins between clk and rclk at the top; with the SDC of `b6b2876`, `constrained`, `exceptions` and `sdc` pass on the same final database | sign-off `constrained`, `exceptions`, `sdc` |
| Shift, capture | 25 MHz, 50 MHz | partition +5.306 and +0.894 ns at sign-off (run 4); top +2.089 and +0.129 ns after the tree, not routed | `runs/quadrant_route_3.rst`, `runs/top_route_3.rst` |
| Hold, slow and fast corners, every mode | 0 ns | partition +0.027 ns at sign-off (run 4); top +0.081 ns after the tree; top at `57db91a` +0.019 ns at sign-off | `runs/quadrant_route_3.rst`, `runs/top_route_2.rst` |
| Hold buffers | under 10% of cell area | partition 2.86% (run 4); top 10.27% at `57db91a`, over; not measured after an ECO since | `scripts/hold_buffers.tcl` |
| Clock tree | kit fanout 8; 150 ps slew at the typical corner; budgets of the specification's clock tree section | partition: no clock net over fanout 8, worst clock slew 80.6 ps, registers at 1.951 ns mean at the slow corner (budget 3.0), skew 0.690 ns, port skew 0.371 ns (run 4). Top: balanced to the partitions' views after the tree (`runs/top_cts_1.rst`), not routed | sign-off `clocks`, `scripts/clock_tree.tcl` |
| DRC and LVS | kit's deck, no marker; LVS clean | partition both clean (run 4, with the extra rules); top clean at `57db91a` (DRC without the extra rules, in a run of its own) | `runs/quadrant_route_3.rst`, `runs/top_route_2.rst` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, none pending (run 4) | `runs/quadrant_route_3.rst` |
| Top sign-off | SIGNOFF PASS | not passed; not run on the closure partitions. At `57db91a`: 23 checks clean; slack, electrical, clocks, antenna, constrained, exceptions and levels open | `runs/top_route_2.rst`, `runs/top_route_3.rst` |
| Port delays, uncertainty, 5% OCV | as specified | set in the SDC; both levels' sdc check passes | sign-off `sdc` |
| Partition outline | near square, 52% placed; die at most 2,890,000 um2 | 1,699.68 x 1,697.22 um (2,884,731 um2); 51.8% placed at freeze; final 503,483 um2 of cells, 54.4% (run 4) | `runs/quadrant_route_3.rst`, specification |
| Top floorplan | 2x2, mirrored about the spine | NW, SW R0; NE, SE MY; spine 299 um; FIFO and buffer R90 at its ends. Since `d77a37d` the spine is 360 um and the die 3,879.36 x 3,628.80 um (the check passes on the trial's routed database) | `scripts/check_floorplan.tcl`, `runs/top_floorplan_1.rst` |
| Plain channels | at most 40 um | 37.8 um between the partition rows and in both strips | `scripts/check_floorplan.tcl` |
| Pin edges | events, frame in north; features, frame out south; test west | all pins on their edges; the frame bus pins spread over the whole edge, the cause of the top's detours. Since `d77a37d` the north and south pins lie within 150 um of the spine | `scripts/check_floorplan.tcl`, `runs/top_route_2.rst`, `runs/top_floorplan_1.rst` |
| Layers | partition Metal1-Metal5 and TopMetal1 grid; top to TopMetal1, TopMetal2 grid | as set; the partition's Metal5 straps over the logic band are in (1.2 um at 37.8 um) | `runs/quadrant_cts_pdn_1.rst` |
| Supply taps | five a rail, three west, two east | five a rail in the core ring | `build/sparse_conv/ring_taps.txt` |
| Static IR | 2% at 1.25 x workload power (1.1% top, 0.5% partition) | partition 0.030% (VDD) and 0.036% (VSS) at 1.25 x workload power, 0.042% at sign-off (run 4); top 0.594% at `57db91a` | `scripts/ir_drop.tcl`, sign-off `ir` |
| Power, workload | none set | partition 35.25 mW (run 4), top 171.6 mW at `57db91a`, typical corner | sign-off `power` |
| Scan chains | four a level, within 3%, at most 1,000 | partition 4 x 914 to 915 (run 4); top 454, 454, 455, 455 at `57db91a` | `scripts/scan_chains.tcl` |
| Lockup latches | at clock changes and partition chain ends | one at each partition chain end, one in top chain 1 | `scripts/scan_chains.tcl` |
| Scan shift and capture, netlist | every chain | all 20 top and 4 partition chains flush; 16,442 and 3,652 flops capture as the synthesis netlist (final netlists) | `scripts/scan_shift/run.sh` |
| MBIST and TAP, netlist | IDCODE, BYPASS, March run | IDCODE 0x15CE0001, one-bit bypass, clean and injected runs read right (final netlists at `57db91a`, 549 s of the then 570 s limit; on the synthesis netlists 126 s with the kit's full models and 45 s without their zero-delay combinational paths; limit now 900 s) | `scripts/netlist_sim/mbist_tap.sh` |
| No unknown control output after reset | four-state | 19 signals judged, none unknown (final netlists) | `scripts/netlist_sim/reset_x.sh` |
| MBIST, all macros in parallel | at most 15,000 cycles | at most 10,815 cycles on RTL; 10,305 on the final netlists | bench run `mbist`, `mbist_tap.sh` |
| Throughput, every neighbor active | at most 8 cycles per event | 7.99 (8 in sign-off's rounded figure) | bench run `workload` |
| Last write after acceptance | at most 20 cycles, uncontended | worst 19 over 426 uncontended events in all eight runs (18 or 19 for nine-site windows, 12 to 15 for smaller ones), on the RTL at `466f4f3` and with `bcf71fa` and `8f2ff03` | `scripts/latency/run.sh` |
| `rrst_n` alone near a `clk` edge | taken words processed oldest first, none twice or from before the reset; no unknown | 40 trials from -0.5 to +4.3 ns pass, taking 9 to 12 of each 14-word tail on the RTL at `466f4f3` and 11 to 14 with the read-side flush of `bcf71fa`; 0 unknowns at the partition ports and outputs in four states on both | bench run `readout_reset`, `scripts/unknowns/run.sh` |
| Cells | about 18,000 a partition, 10,000 top | partition 18,347 at synthesis, 25,000 final (run 4); top 4,412 and 10,019 at `57db91a` | sign-off `size`, `final_area.txt` |
| Testbench, coverage, mutants | eight runs; 90% lines and branches; 26 of 30, 14 of 20 | partition 99.47% lines, 99.09% branches, 27 of 30 and 17 of 20 (run 4, RTL before `bcf71fa`); top on main at `c1938f3`: all eight runs pass, 99.48% lines, 96.80% branches, mutants 25 of 30 (miss) and 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Sign-off figures | within 2% of the record | `runs/signoff.csv`: the partition's rows from run 4 (`--record`), the top's from `57db91a` | sign-off `record` |

## Open items

Open, with their reasons in `signoff/pending`:

- The top on the closure partitions: global route does not converge. At the flow's
  density of 0.60 it left 27 gcells over along the FIFO's south edge; at 0.40 it takes
  the non-default rule off clock nets one at a time (`delaynet_2_rclk`, the router's
  port event clocks) and restarts its passes: stopped after 453 passes, with the rule off 9 nets.  With the
  rule taken off every clock net first, a scratch global route still left 176
  overflowing gcells at both ends of the FIFO, where the frame bus, the event port and
  the north partitions' ports share the two 70 um channels beside it: the FIFO's place
  in the spine is the next step (`runs/top_route_3.rst`). The top's routed,
  ECO and sign-off figures are therefore still those of `57db91a` (slack, clocks,
  electrical, antenna, constrained, exceptions and levels open there).
- The top's mutants: 25 of 30 caught after the FIFO read-side flush and the router's
  stale-flag registers moved the draw (26 needed). The new survivor, `!issued` stuck at 1
  in the issue unit's head, is equivalent by inspection (its proof stays undecided), so
  it needs an RTL simplification or stays pending.
- The top's layout has not been built with the FIFO read-side flush (`bcf71fa`) or the
  router's stale-flag registers (`8f2ff03`): the new crossing entry, SDC bound and the
  router path are not yet judged on a netlist.
- Flat timing across the levels, the netlist simulations (scan shift and capture,
  MBIST and TAP, four-state reset) and the hold-buffer share of the top wait for a
  final top. The MBIST and TAP simulation now reads cell models without the kit's zero-delay
  combinational paths (`3b6479a`, 126 s to 45 s on the synthesis netlists) and has a
  900 s limit (`runs/netlist_sim_1.rst`); it has not run on final netlists since.
- Timing-driven placement stays off: the resizer stops with RSZ-2008 with or without
  the lane guides (`runs/quadrant_cts_pdn_1.rst`).
- The route stage's setup repair reads the global routes on the unscaled technology
  values (+0.67 ns where extraction gives -1.134 ns), so the ECO does all the setup
  repair.
- The `readout_reset` run shows 11 to 14 of each 14-word tail taken with the flush,
  and the interface allows up to five words taken after `rrst_n` falls; the two have
  not been reconciled.
- The strict antenna deck of `signoff help closing` on the top's GDS waits for a closed
  top.
- A `make signoff` from one clean checkout on these fixes has not run. The baseline
  started at `b3fb9f1` repeated the `57db91a` partition exactly to its routed database
  (-3.156 ns) and had not finished its ECO when the cores went to the closure runs.

Closed: the specification, the interface and register map, the review record, the two
Murphi models, the reference model, the full RTL of both levels (frozen), the testbench,
the constraints by mode, the flow from synthesis to GDS with `make signoff` from a clean
checkout, the partition signed off (SIGNOFF PASS), the top's whole sign-off run with its DRC
in a run of its own, and the project's own scripts, each seen to fail on a spoiled
input.

## Building and testing

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS counts as signed off).
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command (about 10 minutes) |
| `make signoff` | both levels to GDS, both sign-off runs (the partition's beside the top's layout), then every own script (about four hours); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make ci` | the partition through global placement, with its scan chains |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | a level through that stage (LEVEL is `quadrant` or `sparse_conv`) |
| `make views-quadrant` | the partition's abstract and one Liberty view a corner for the top |
| `make own-checks` | the project's own scripts on both levels' final databases and netlists, and the latency and unknowns scripts on the RTL |
| `scripts/latency/run.sh [OUT]` | every testbench run with a monitor in each partition: last write of each uncontended event, `FIGURE last_write_cycles` |
| `scripts/unknowns/run.sh [OUT]` | the `readout_reset` run in Icarus, four-state, with no unknown at a partition port or top output |
| `scripts/mutant_proof/run.sh [OUT]` | SymbiYosys proof that the issue unit's `!issued` stuck at 1 mutant changes no output of `quadrant_issue` (`runs/mutant_proof_1.rst`) |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |
| `scripts/rc_correlation/run.sh LEVEL ODB OUT` | extracted against estimated wire parasitics, the source of the flow's scale factors |
| `scripts/route_detours.py DEF` | a report of routed nets over 1 mm and three times their pin box |

`.ci/run` runs `signoff` for lock, design, bench, coverage and mutants, the partition's
flow to global placement and its views, the top's synthesis, the early sign-off of both
levels, the latency script and the floorplan check. The last two must also fail on a
spoiled input.
`build/` may be a link to a folder outside the checkout. Each flow stage keeps a hash
of its inputs and runs again only when their content changes. The own scripts under
`scripts/` each have a spoiled mode (`SPOIL=1`) that must fail.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers, `quadrant/`, `top/` |
| `tb/`, `tests/` | testbench, case generator and the generated cases |
| `model/` | bit-exact reference model, and the Murphi models in `murphi/` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis, floorplan, power grid, placement, scan, tree, route, ECO, final and view scripts, by stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface and register map, integration notes, test description, design review record |
| `runs/` | run table, run records and layout pictures |
