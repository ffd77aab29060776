# Bracciano-SCE

Bracciano-SCE is the event-driven sparse convolution engine of a 128x128 neuromorphic
vision sensor, in IHP SG13G2 at a 100 MHz core clock. It takes the pixel arbiter's
32-bit event stream, keeps six INT8 channels and a timestamp for every site, updates
each event's 3x3 neighborhood (decay by elapsed time, weight add with saturation) and
streams the feature map out on a 64-bit valid/ready port. The top, `sparse_conv`,
holds the event FIFO, router, configuration decoder, window sequencer, frame bus
stages, TAP and MBIST controller, and places the hardened partition `quadrant` four
times. Each partition owns a 64x64 quadrant in four 1024x64 banks.

![The final top from make signoff: four partitions, the spine with the FIFO and window buffer turned R90, strips and channel](runs/sparse_conv_final.png)

The design is not signed off. `make signoff` has built both levels from a clean
checkout to a final database and GDS, run the partition's whole sign-off, every check
of the top's sign-off and every own script. The misses are listed below and in
`signoff/pending`. The kit's DRC on the top ran in a run of its own and is clean. The
partition passes 25 checks, among them DRC, LVS, equivalence, gate-level simulation,
crossings, power and IR, and misses setup by 0.258 ns. The top misses setup by
11.347 ns: global route takes the frame bus and the nets beside the FIFO round the
partitions (`runs/top_route_2.rst`). RTL is frozen at commit `466f4f3`
(specification, RTL freeze).

Since that run, the top's floorplan fixes both frame stages as arrays on the spine's
axis, with the bus pins over the spine, on a spine widened to 360 um (`d77a37d`). In a
scratch build on the same partition views, the top then routed with no detour over
1.2 mm and read -0.672 ns in the functional mode after routing, against -11.865 ns
(`runs/top_floorplan_1.rst`). The top's SDC now bounds every crossing between `clk`
and `rclk` (`b6b2876`), and the ECO reads sign-off's capacitance scale by corner. A
`make signoff` run at these commits has not been made, so the table below still
gives the figures of `57db91a`.

## Targets and results

Figures name their source. "Placed" is the slow corner with placement parasitics and
ideal clocks, "tree" adds the built trees, both corners and the flow's scaled wire
estimates, "routed" is extracted with the kit's rules, "sign-off" is `signoff run` on
the final database. Unless a row says otherwise, the figures are from the `make signoff`
run in a clean checkout at commit `57db91a` (the partition's stages through its ECO at
`f76e918`, with the same inputs), recorded in `runs/eco_2.rst`,
`runs/quadrant_signoff_2.rst` and `runs/top_route_2.rst`. The testbench, coverage and
mutant figures come from the same sign-off runs on the frozen RTL.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 100 MHz | partition -0.062 ns (tree), -3.156 ns (routed), +0.053 ns after the ECO, -0.258 ns at sign-off (22 endpoints); top -0.092 ns (tree), -11.865 ns (routed), -9.041 ns after the ECO, -11.347 ns at sign-off | `runs/eco_2.rst`, `runs/quadrant_signoff_2.rst`, `runs/top_route_2.rst` |
| Readout clock, TCK | 80 MHz, 20 MHz, asynchronous | constrained, bounded crossings, except scan data pins between clk and rclk at the top; with the SDC of `b6b2876`, `constrained`, `exceptions` and `sdc` pass on the same final database | sign-off `constrained`, `exceptions`, `sdc` |
| Shift, capture | 25 MHz, 50 MHz | partition +1.204 and +0.343 ns after the ECO; top +2.102 and -4.190 ns after the ECO, capture -4.827 ns at sign-off (event_valid into the FIFO) | `runs/eco_2.rst`, `runs/top_route_2.rst` |
| Hold, slow and fast corners, every mode | 0 ns | partition +0.004 ns after the ECO, +0.003 ns at sign-off; top +0.042 ns after the ECO, +0.019 ns at sign-off | `runs/eco_2.rst`, `runs/top_route_2.rst` |
| Hold buffers | under 10% of cell area | partition 3.28%; top 10.27%, over (final databases) | `scripts/hold_buffers.tcl` |
| Clock tree | kit fanout 8; 150 ps slew at the typical corner | partition: register arrival 2.066 to 2.871 ns slow; one leaf of 6 pins at 412 ps, one root buffer with 16 sinks. Top: register arrival 5.247 to 8.165 ns slow, partitions' pins 3.252 to 3.601 ns; 8 pins up to 2,539 ps and port skew up to 1.54 ns on detoured tree nets, delaybuf_5_tck with 15 sinks | `scripts/clock_tree.tcl`, sign-off `clocks`, `electrical` |
| DRC and LVS | kit's deck, no marker; LVS clean | partition both clean; top LVS clean; top DRC clean (590 rules, no marker, main deck without the extra rules as at a release, run at `a989b13` on the same GDS) | `runs/quadrant_signoff_2.rst`, `runs/top_route_2.rst` |
| Partition sign-off | SIGNOFF PASS | not passed: 25 checks pass; slack, electrical, clocks and antenna open | `runs/quadrant_signoff_2.rst` |
| Top sign-off | SIGNOFF PASS | not passed: 23 checks clean, among them LVS, gatesim, equiv, crossings, power and IR; slack, electrical, clocks, antenna, constrained, exceptions and levels open; DRC clean in a run of its own | `runs/top_route_2.rst` |
| Port delays, uncertainty, 5% OCV | as specified | set in the SDC; both levels' sdc check passes | sign-off `sdc` |
| Partition outline | near square, 52% | 1,699.68 x 1,697.22 um at 54.9%; 515,696 um2 of cells and 1,055,785 um2 of banks need about 1,738 x 1,738 um at 52% | `runs/eco_2.rst` |
| Top floorplan | 2x2, mirrored about the spine | NW, SW R0; NE, SE MY; spine 299 um; FIFO and buffer R90 at its ends. Since `d77a37d` the spine is 360 um and the die 3,879.36 x 3,628.80 um (the check passes on the trial's routed database) | `scripts/check_floorplan.tcl`, `runs/top_floorplan_1.rst` |
| Plain channels | at most 40 um | 37.8 um between the partition rows and in both strips | `scripts/check_floorplan.tcl` |
| Pin edges | events, frame in north; features, frame out south; test west | all pins on their edges; the frame bus pins spread over the whole edge, the cause of the top's detours. Since `d77a37d` the north and south pins lie within 150 um of the spine | `scripts/check_floorplan.tcl`, `runs/top_route_2.rst`, `runs/top_floorplan_1.rst` |
| Layers | partition Metal1-Metal5 and TopMetal1 grid; top to TopMetal1, TopMetal2 grid | as set; Metal5 straps over the partition's logic band missing | flow settings |
| Supply taps | five a rail, three west, two east | five a rail in the core ring | `build/sparse_conv/ring_taps.txt` |
| Static IR | 2% at 1.25 x workload power (1.1% top, 0.5% partition) | at 1.25 x workload power (own script): partition 0.025%, top 0.594% on 214 mW (limits 0.625% and 1.375% at that power); sign-off at workload power: partition 0.047%, top 0.554% | `scripts/ir_drop.tcl`, sign-off `ir` |
| Power, workload | none set | partition 35.89 mW, top 171.6 mW with the partitions' views, typical corner | sign-off `power` |
| Scan chains | four a level, within 3%, at most 1,000 | partition 4 x 913; top 454, 454, 455, 455; 16 partition chains of 914 through the top | `scripts/scan_chains.tcl` |
| Lockup latches | at clock changes and partition chain ends | one at each partition chain end, one in top chain 1 | `scripts/scan_chains.tcl` |
| Scan shift and capture, netlist | every chain | all 20 top and 4 partition chains flush; 16,442 and 3,652 flops capture as the synthesis netlist (final netlists) | `scripts/scan_shift/run.sh` |
| MBIST and TAP, netlist | IDCODE, BYPASS, March run | IDCODE 0x15CE0001, one-bit bypass, clean and injected runs read right (final netlists, 549 s of the script's 570 s limit then; on the synthesis netlists 126 s before and 45 s after the combinational paths were left out, limit now 900 s) | `scripts/netlist_sim/mbist_tap.sh` |
| No unknown control output after reset | four-state | 19 signals judged, none unknown (final netlists) | `scripts/netlist_sim/reset_x.sh` |
| MBIST, all macros in parallel | at most 15,000 cycles | at most 10,815 cycles on RTL; 10,305 on the final netlists | bench run `mbist`, `mbist_tap.sh` |
| Throughput, every neighbor active | at most 8 cycles per event | 7.99 (8 in sign-off's rounded figure) | bench run `workload` |
| Last write after acceptance | at most 20 cycles, uncontended | worst 19 over 426 uncontended events in all eight runs (18 or 19 for nine-site windows, 12 to 15 for smaller ones), on the RTL at `466f4f3` and with `bcf71fa` and `8f2ff03` | `scripts/latency/run.sh` |
| `rrst_n` alone near a `clk` edge | taken words processed oldest first, none twice or from before the reset; no unknown | 40 trials from -0.5 to +4.3 ns pass, taking 9 to 12 of each 14-word tail on the RTL at `466f4f3` and 11 to 14 with the read-side flush of `bcf71fa`; 0 unknowns at the partition ports and outputs in four states on both | bench run `readout_reset`, `scripts/unknowns/run.sh` |
| Cells | about 18,000 a partition, 10,000 top | 18,258 and 4,412 at synthesis; 25,863 and 10,019 in the final databases | sign-off `size`, `final_area.txt` |
| Testbench, coverage, mutants | eight runs; 90% lines and branches; 26 of 30, 14 of 20 | all eight pass on the RTL at both levels, with coverage unchanged; the gate-level and mutant figures are from the six runs of the freeze; partition 99.45% lines, 99.06% branches, 26 of 30 and 17 of 20; top 99.46% lines, 96.86% branches, 26 of 30 and 18 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Sign-off figures | within 2% of the record | recorded in `runs/signoff.csv` with `--record`: the partition's whole run, the top's run without DRC | sign-off `record` |

## Open items

Open, with their reasons in `signoff/pending`:

- The top's routing at `57db91a`. The 128 frame bus pins spread over the north and
  south edges and the strip guides over the die's width, so the two frame stages sat
  up to 3.7 mm apart across the partitions, which block every layer below TopMetal2.
  Global route took those nets, the event port, FIFO nets and two clock-tree nets
  round the partitions: setup missed by 11.347 ns, capture by 4.827 ns, clock slew
  reached 2,539 ps and port skew 1.54 ns (`runs/top_route_2.rst`). The floorplan of
  `d77a37d` removes the detours in a trial (`runs/top_floorplan_1.rst`). After that
  trial's four ECO rounds the top reads -0.254 ns functional, -0.858 ns capture and
  +0.049 ns hold (flow extraction, nominal capacitance), with the worst path inside the
  router. Its setup repair stops on GRT-0703 (no routing segment at a pin) or RSZ-0074
  and is then run again with sizing moves alone. Sign-off has not run on it.
- The partition misses setup by 0.258 ns at sign-off (22 endpoints from
  `u_issue.issue_cycle_reg`), where the flow's own extraction read +0.053 ns: sign-off
  takes 1.12 times the nominal capacitance at the slow corner, which the flow does not.
- Electrical limits at the partition: 503 pins over the slew limit and 307 over the
  load limit at the slow corner, on the reset tree's `buf_1` cells and the
  configuration weight registers' outputs, and one clock buffer with 16 sinks.
- Clock slew at the partition: one leaf of 6 pins at 412 ps at the typical corner.
- Antennas: 4 partition nets (one at a ratio of 495) and 1 top net (268) after the ECO's
  antenna round; every ECO round reroutes all nets on bank pins. The partition's inputs
  have no antenna values in its abstract, so sign-off does not judge them at the top.
- The top's constraints: scan data pins between `clk` and `rclk` have no bound in any
  mode, and two false paths on the top chain outputs match no path.
- The top's `levels` check waits for a passing partition run.
- The top's DRC leaves out the kit's extra rules (`[decks] extra_rules = false`), as a
  release of over 10,000 cells does. Flat, the extra rules took 17 to 19 GB a part,
  four parts at once, and the kernel killed three of them on this 48 GB machine. The
  partition's own run keeps them. The partition and the kit's SRAMs are black boxes in
  the top's DRC, so the turned FIFO and window buffer are checked at their pins and
  the metal beside them.
- pdngen stops (PDN-0178, PDN-0179) when Metal5 straps cross the partition's logic band,
  so only the straps over the banks are in.
- The own scripts on the final netlists (`make own-checks` in the clean checkout at
  `57db91a`): scan shift and capture, the four-state reset simulation, MBIST and TAP,
  chains, clock trees and IR drop pass. The top's IR check found no workload power in
  that run, since the top's sign-off run had not ended; run again with
  `WORKLOAD_MW=171.59` from the top's sign-off run without DRC, it passed (0.594%).
  The top's hold buffers take 10.27% of its cell area, over the 10% limit, after the
  ECO's capture round put 248 delay cells on paths that the detoured tree clocks late. Flat timing fails: setup -11.374 ns and hold -0.050 ns at the slow
  corner (3 endpoints), -0.019 ns at the fast corner (8), and four boundary nets
  without parasitics, where synthesis merged the partition's `readout_data_valid` and
  `readout_credit` registers into one flop that drives both ports. The MBIST netlist
  simulation took 549 s of the script's 570 s limit. It now leaves the kit's zero-delay
  combinational paths out and has a 900 s limit (`runs/netlist_sim_1.rst`). The floorplan check at that
  commit read top chain 1 as broken, since it followed eight buffers and the ECO put
  nine delay cells on one step; it follows 64 since `273c021` and passes all 23 items
  on the same database.

Closed: the specification, the interface and register map, the review record, the two
Murphi models, the reference model, the full RTL of both levels (frozen), the testbench,
the constraints by mode, the flow from synthesis to GDS with `make signoff` from a clean
checkout, the partition's whole sign-off run, the top's whole sign-off run with its DRC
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
| `doc/` | specification, interface and register map, design review record |
| `runs/` | run table, run records and layout pictures |
