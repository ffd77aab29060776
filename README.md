# Bracciano-SCE

Bracciano-SCE is the event-driven sparse convolution engine of a 128x128 neuromorphic
vision sensor, in IHP SG13G2 at a 100 MHz core clock. It takes the pixel arbiter's
32-bit event stream, keeps six INT8 channels and a timestamp for every site, updates
each event's 3x3 neighborhood (decay by elapsed time, weight add with saturation) and
streams the feature map out on a 64-bit valid/ready port. The top, `sparse_conv`,
holds the event FIFO, router, configuration decoder, window sequencer, frame bus
stages, TAP and MBIST controller, and places the hardened partition `quadrant` four
times. Each partition owns a 64x64 quadrant in four 1024x64 banks.

![The partition after placement: four banks, lanes at their pin edges, control at the spine edge](runs/quadrant_placed.png)

The design is not signed off. It has been taken through placement at both levels;
clock trees, routing, GDS and the whole sign-off run are still to come.

## Targets and results

The figures are from the flow at commit `d80ae63` (through placement, slow corner,
placement parasitics, ideal clocks) unless a row names another source. The testbench,
coverage and mutant figures come from `signoff` runs on the RTL of the same day's
commits `fd977e7` to `c926644`, which the later commits left unchanged. Runs are recorded
in `runs/`.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 100 MHz | partition WNS -0.073 ns, top +0.017 ns (placed) | `make place-*` |
| Readout clock, TCK | 80 MHz, 20 MHz, asynchronous | constrained, bounded crossings; no path fails at placement | `constraints/` |
| Shift, capture | 25 MHz, 50 MHz | partition +6.012 and +1.890 ns, top +2.241 and +0.678 ns (placed) | `make place-*` |
| Hold, slow and fast corners, every mode | 0 ns | not met yet: -0.725 ns (partition) and -0.678 ns (top), slow corner, ideal clocks, no hold repair | `make place-*` |
| Port delays, uncertainty, 5% OCV | as specified | set in the SDC; both levels' early sign-off passes | `.ci/run` |
| Partition outline | near square, 52% | 1,699.68 x 1,697.22 um, 52.2% with macros | `scripts/check_floorplan.tcl` |
| Top floorplan | 2x2, mirrored about the spine | NW, SW R0; NE, SE MY; spine 299 um; FIFO and buffer R90 at its ends | `scripts/check_floorplan.tcl` |
| Plain channels | at most 40 um | 37.8 um between the partition rows and in both strips | `scripts/check_floorplan.tcl` |
| Pin edges | events, frame in north; features, frame out south; test west | all pins on their edges | `scripts/check_floorplan.tcl` |
| Layers | partition Metal1-Metal5 and TopMetal1 grid; top to TopMetal1, TopMetal2 grid | as set; Metal5 straps over the partition's logic band missing | flow settings |
| Supply taps | five a rail, three west, two east | five a rail in the core ring | `build/sparse_conv/ring_taps.txt` |
| Static IR | 2% at 1.25 x workload power (1.1% top, 0.5% partition) | not measured | |
| Hold buffers | under 10% of cell area | not measured | |
| Scan chains | four a level, within 3%, at most 1,000 | partition 4 x 913; top 454, 454, 455, 455 | `scripts/check_floorplan.tcl` |
| Lockup latches | at clock changes and partition chain ends | one at each partition chain end, one in top chain 0 | `flow/scan.tcl` |
| MBIST, all macros in parallel | at most 15,000 cycles | at most 10,815 cycles, on RTL | bench run `mbist` |
| Throughput, every neighbor active | at most 8 cycles per event | 7.99 | bench run `workload` |
| Last write after acceptance | at most 20 cycles | 18 or 19 by the schedule; not measured by a repository run | specification, Latency |
| Cells | about 18,000 a partition, 10,000 top | 18,262 and 4,418 at synthesis (21,363 and 5,463 placed) | `make synth-*` |
| Testbench, coverage, mutants | six runs; 90% lines and branches; 26 of 30, 14 of 20 | all pass; 99.4% lines, 96.7% branches; 26 of 30, 18 of 20 | `signoff run --only bench,coverage,mutants` |

## Open items

Open, with their reasons in `signoff/pending`:

- Clock trees, routing, antenna repair, fill and GDS at both levels, and so every
  layout, deck and timing check of the whole sign-off. No whole `signoff run` has been
  made, and RTL freeze is not declared.
- The project's own scripts for the scan shift simulation, the MBIST and TAP simulation
  on the final netlist, the four-state reset simulation, flat timing, hold-buffer area
  and static IR are not written.
- The kit's DRC on the turned FIFO and window buffer is not run. A trial global route
  reached every pin of both, with 87 overflows near the FIFO's south end.
- pdngen stops (PDN-0178, PDN-0179) when Metal5 straps cross the partition's logic band,
  so only the straps over the banks are in.
- `rrst_n` clears the FIFO's read side asynchronously while the router samples it, a
  reset-domain crossing that no check judges.

Closed: the specification, the interface and register map, the review record with the
plan's nine findings, the five cases of a second review and the implementation's
changes, the two Murphi models, the reference model, the full RTL of both levels with
`CHANNEL_UNITS` = 3, the testbench, the constraints by mode, and the flow through
placement at both levels with stitched scan chains.

## Building and testing

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS counts as signed off).
`make model` also needs Debian's `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command (about 10 minutes) |
| `make ci` | the partition through global placement, with its scan chains |
| `make place-quadrant`, `make place-sparse_conv` | each level through placement |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |
| `signoff run signoff/sparse_conv.toml --only lock,design,bench` | the testbench on RTL |
| `LEVEL=quadrant ODB=build/quadrant/placed.odb openroad -no_init -exit scripts/check_floorplan.tcl` | floorplan and scan targets |

`.ci/run` runs `signoff` for lock, design, bench and mutants, the partition's flow to
global placement and its views, the top's synthesis, the early sign-off of both levels
and the floorplan check, which must also fail on a damaged copy of the database.
`build/` may be a link to a folder outside the checkout. Each flow stage keeps a hash
of its inputs and runs again only when their content changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file: `common/` wrappers, `quadrant/`, `top/` |
| `tb/`, `tests/` | testbench, case generator and the generated cases |
| `model/` | bit-exact reference model, and the Murphi models in `murphi/` |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis, floorplan, power grid, placement, scan and view scripts, by stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface and register map, design review record |
| `runs/` | run table, run records and layout pictures |
