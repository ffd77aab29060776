# Bracciano-SCE

Bracciano-SCE is the event-driven sparse convolution engine of a 128x128 neuromorphic
vision sensor, in IHP SG13G2 at a 100 MHz core clock. It takes the pixel arbiter's
32-bit event stream, keeps six INT8 channels and a timestamp for every site, updates
each event's 3x3 neighborhood (decay by elapsed time, weight add with saturation) and
streams the feature map out on a 64-bit valid/ready port. The top, `sparse_conv`,
holds the event FIFO, router, configuration decoder, window sequencer, frame bus
stages, TAP and MBIST controller, and places the hardened partition `quadrant` four
times. Each partition owns a 64x64 quadrant in four 1024x64 banks.

![The final top from make signoff at 77e718a: four partitions around the 400 um spine, the FIFO at its north end and the window buffer at its south end, both turned R90](runs/sparse_conv_final.png)

`make signoff` ran at `77e718a` in a clean checkout (`runs/top_signoff_2.rst`). The
partition `quadrant` is signed off: SIGNOFF PASS, 29 checks. The top `sparse_conv`
is not: SIGNOFF OPEN, with 29 checks passed (slack, clocks, electrical, antenna, DRC,
LVS, IR, equivalence, gate-level simulation and levels among them) and the mutant
check open at 25 of 30 caught against 26. Of the project's own scripts, all pass
except two on the top: the `rclk` registers sit 0.364 ns after the `clk` registers at
the slow corner (budget 0.30 ns), and flat timing misses hold by 0.013 ns at the fast
corner on 10 `feature_data` outputs. The figures below come from that run unless a
row says otherwise. Commits after `77e718a` change records and documents only.

The run's build folder was emptied at the start of the session, and every result in
it was made there by make from committed files. The partition's stages were up to
date from the earlier runs of that folder, whose inputs have not changed since
`78f8da6`, and the top was built from synthesis.

This session closed the top's layout: the channels beside the FIFO are kept free of
cells and the spine is 400 um, so global route converges in five passes without a
detour (`runs/top_route_4.rst`); the partition's views now carry their wires; and the
first whole top sign-off's misses were fixed at their causes (`runs/top_signoff_1.rst`).
RTL changes since the freeze at `466f4f3` are listed in the specification's section
RTL freeze.

## Targets and results

"Tree" is after the clock tree with both corners and the flow's scaled wire
estimates, "routed" is extracted with the kit's rules, "sign-off" is `signoff run` on
the final database. Slack is the worst over the four modes.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 100 MHz | partition +0.205 ns, top +0.178 ns (capture; func +0.301 ns) at sign-off | sign-off `slack` |
| Readout clock, TCK | 80 MHz, 20 MHz, asynchronous | met; every crossing bounded, `constrained` and `exceptions` pass on both levels | sign-off `slack`, `constrained`, `exceptions` |
| Shift, capture | 25 MHz, 50 MHz | partition +5.306 and +0.894 ns, top +2.288 and +0.178 ns | sign-off `slack` |
| Hold, slow and fast corners, every mode | 0 ns | partition +0.027 ns, top +0.049 ns | sign-off `slack` |
| Flat timing across the levels | every mode, slow and fast | setup met (+0.027 ns); hold -0.013 ns at fast on 10 `feature_data` outputs, against the flat run's mean register arrival; the partition boundary holds +0.116 ns. Miss | `scripts/flat_timing` |
| Hold buffers | under 10% of cell area | partition 2.86%, top 6.24% | `scripts/hold_buffers.tcl` |
| Clock tree | kit fanout 8; 150 ps slew at typical; the specification's budgets | no clock net over fanout 8; slew 80.6 ps and 96.8 ps; port skew 0.371 and 0.581 ns; latency 1.951 ns (budget 3.0) and 3.216 ns (6.0); skew between the levels -0.155 to +0.094 ns (0.30). `rclk` against `clk` registers +0.364 ns at slow (budget 0.30): miss | sign-off `clocks`, `scripts/clock_tree.tcl` |
| DRC and LVS | kit's deck, no marker; LVS clean | both levels clean, extra rules included | sign-off `drc`, `lvs` |
| Antennas | kit's deck | clean at both levels; the strict deck of `signoff help closing` on the top's GDS: worst ratio 206.0 (200, up to 220 may stand) | sign-off `antenna`, `runs/top_signoff_2.rst` |
| Partition sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | `runs/top_signoff_2.rst` |
| Top sign-off | SIGNOFF PASS | SIGNOFF OPEN: 29 checks pass, mutants open | `runs/top_signoff_2.rst` |
| Partition outline | near square, 52% placed; die at most 2,890,000 um2 | 1,699.68 x 1,697.22 um (2,884,731 um2); 51.8% placed at freeze; 503,483 um2 of cells, 54.4% final | sign-off `goals`, specification |
| Top floorplan | 2x2, mirrored about the spine | NW, SW R0; NE, SE MY; spine 400 um (planned about 300, see the specification's section Top die); FIFO and window buffer R90 at its ends; die 3,919.68 x 3,628.80 um | `scripts/check_floorplan.tcl` |
| Plain channels | at most 40 um | 37.8 um between the partition rows and in both strips | `scripts/check_floorplan.tcl` |
| Pin edges | events, frame in north; features, frame out south; test west | all on their edges, bus pins within 150 um of the spine | `scripts/check_floorplan.tcl` |
| Layers | partition Metal1-Metal5 and TopMetal1 grid; top to TopMetal1, TopMetal2 grid | as set | sign-off `routing`, `grid` |
| Supply taps | five a rail, three west, two east | five a rail on the core ring | sign-off `ir` |
| Static IR | 2% at 1.25 x workload power, split 1.1% top and 0.5% partition | partition 0.042%, top 0.515% (VDD) and 0.451% (VSS) | sign-off `ir` |
| Power, workload | none set | partition 35.25 mW, top 162.25 mW with four partitions, typical corner | sign-off `power` |
| Scan chains | four a level, within 3%, at most 1,000 | partition 4 x 914 to 915; top 455 to 456, and 915 to 916 through each partition | `scripts/scan_chains.tcl` |
| Lockup latches | at clock changes and partition chain ends | one at each partition chain end, two in the top's chains | `scripts/scan_chains.tcl` |
| Scan shift and capture, netlist | every chain | all 20 top and 4 partition chains flush at their listed length, capture matches, on the final netlists | `scripts/scan_shift/run.sh` |
| MBIST and TAP, netlist | IDCODE, BYPASS, March run | IDCODE, bypass, clean result 0x000003 and injected 0x20007F read right on the final netlists, 201 s | `scripts/netlist_sim/mbist_tap.sh` |
| No unknown control output after reset | four-state | 19 signals judged, none unknown, final netlists | `scripts/netlist_sim/reset_x.sh` |
| MBIST, all macros in parallel | at most 15,000 cycles | done 10,279 cycles after start on the final netlists | `mbist_tap.sh` |
| Throughput, every neighbor active | at most 8 cycles per event | 8 | bench run `workload` |
| Last write after acceptance | at most 20 cycles, uncontended | worst 19 over 426 uncontended events | `scripts/latency/run.sh` |
| `rrst_n` alone near a `clk` edge | taken words processed oldest first, none twice or from before the reset; no unknown | 40 trials from -0.5 to +4.3 ns pass; 0 unknowns in four states | bench run `readout_reset`, `scripts/unknowns/run.sh` |
| Cells | about 18,000 a partition, 10,000 top | partition 18,347 at synthesis, 25,000 final; top 4,708 and 9,325; 78,086 over both levels | sign-off `size` |
| Testbench, coverage, mutants | eight runs; 90% lines and branches; 26 of 30, 14 of 20 | partition 99.47%, 99.09%, 27 of 30, 17 of 20; top 99.48%, 96.80%, 25 of 30 (miss), 19 of 20 | sign-off `bench`, `coverage`, `mutants` |
| Sign-off figures | within 2% of the record | `runs/signoff.csv` from this run (`--record`) | sign-off `record` |

## Open items

Each stands in `signoff/pending` with its figure and cause.

- Top mutants, 25 of 30 against 26. No valid stimulus reaches the five survivors:
  two change only a RAM's pins while idle, one the MBIST address one cycle after a
  run has stopped, one shows only with `scan_en` high in a functional mode, and the
  fifth is equivalent, which `scripts/mutant_proof/run.sh` proves by k-induction in
  the partition's context (`runs/mutant_proof_1.rst`). The command's own proofs do
  not finish at this size, so none is replaced, and the draw and the design stay.
- `rclk` against `clk` registers at the top: +0.364 ns at the slow corner against the
  specification's 0.30 ns. The roots were balanced at the tree on estimated wires
  (+0.05 ns). Sign-off's shift and capture timing, where the two are one clock, pass.
- Flat timing: hold -0.013 ns at the fast corner on 10 `feature_data` outputs. The
  flat run refers port delays to the mean of all registers (1.447 ns), sign-off to
  the top's own (1.375 ns), and the feature registers are clocked at 1.147 ns.
- Both last items are left for a scripted ECO on the routed database: a delay at the
  `clk` root, and later clocks or hold delay on the feature port registers.
- Timing-driven placement stays off: the resizer stops with RSZ-2008 with or without
  the lane guides (`runs/quadrant_cts_pdn_1.rst`).
- The route stage's setup repair reads global routes on unscaled technology values,
  so the ECO does most of the repair.
- `u_quadrant_ne/clk` is driven from 1,360 um away at 375 ps of slew at the typical
  corner; only flat timing judges it, and it passes there.
- Release 1.0 has not been cut: `make handoff` and its view check ran on this run's
  databases (`doc/handoff.rst`), the release notes and tag have not been made.

Closed: the specification, interface, integration notes, test description and review
record; the Murphi and reference models; the RTL of both levels; the testbench; the
constraints by mode; the flow from synthesis to GDS, ECO and hand-off views; the
partition signed off; the top's layout through sign-off with one open check; and the
project's own scripts, each seen to fail on a spoiled input.

## Building and testing

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS counts as signed off).
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command (about 10 minutes) |
| `make signoff` | both levels to GDS, the partition's sign-off run beside the top's layout and the top's after it, then every own script (about three hours from an empty build folder, an hour and a half with the partition built); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make handoff` | the hand-off folder `build/handoff` from the last `make signoff`: GDS, LEF, Liberty and SPEF a corner, netlists, SDC a mode and a manifest (`doc/handoff.rst`) |
| `make handoff-check` | the top on the partition's hand-off views against flat timing at every partition pin, each mode at slow and fast |
| `make ci` | the partition through global placement, with its scan chains |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | a level through that stage (LEVEL is `quadrant` or `sparse_conv`) |
| `make views-quadrant` | the partition's abstract and one Liberty view a corner for the top |
| `make own-checks` | the project's own scripts on both levels' final databases and netlists, and the latency and unknowns scripts on the RTL |
| `scripts/latency/run.sh [OUT]` | every testbench run with a monitor in each partition: last write of each uncontended event, `FIGURE last_write_cycles` |
| `scripts/unknowns/run.sh [OUT]` | the `readout_reset` run in Icarus, four-state, with no unknown at a partition port or top output |
| `scripts/mutant_proof/run.sh [OUT]` | SymbiYosys proof that the issue unit's `!issued` stuck at 1 mutant changes no output of `quadrant_issue` (`runs/mutant_proof_1.rst`), and with `MUTANT=mbist` or `MUTANT=bank` the proofs of the MBIST address and bank read enable mutants (`runs/mutant_proof_2.rst`) |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |
| `scripts/rc_correlation/run.sh LEVEL ODB OUT` | extracted against estimated wire parasitics, the source of the flow's scale factors |
| `scripts/route_detours.py DEF` | a report of routed nets over 1 mm and three times their pin box |

`.ci/run` runs `signoff` for lock, design, bench, coverage and mutants, the partition's
flow to global placement and its views, the top's synthesis, the early sign-off of both
levels, the latency script, the floorplan check and the test description's sequence
tables. The last three must also fail on a spoiled input.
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
