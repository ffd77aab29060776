# Bracciano-SCE

Bracciano-SCE is the event-driven sparse convolution engine of a 128x128 neuromorphic
vision sensor, in IHP SG13G2 at a 100 MHz core clock. It takes the pixel arbiter's
32-bit event stream, keeps six INT8 channels and a timestamp for every site, updates
each event's 3x3 neighborhood (decay by elapsed time, weight add with saturation) and
streams the feature map out on a 64-bit valid/ready port.

The block has two levels. The top, `sparse_conv`, holds the event FIFO (a two-port
512x32 macro), the router, the configuration decoder, the window sequencer with its
256x64 buffer, the frame bus stages, the TAP and the MBIST controller. It places the
hardened partition `quadrant` four times, 2x2 and mirrored about a 400 um spine. Each
partition owns a 64x64 quadrant in four 1024x64 banks, so the block holds 18 SRAM
macros. The core clock `clk` runs at 100 MHz, the readout clock at 80 MHz and TCK at
20 MHz, both asynchronous to it, and scan shifts at 25 MHz and captures at 50 MHz. A
speed grade of both levels runs `clk` at 111 MHz (9.0 ns).

<img src="runs/sparse_conv_111_final.png" width="420" alt="Final top of the 111 MHz grade">

The picture is the final top of the 111 MHz grade from the release 1.3 run at
`f530184`. It shows the four partitions around the spine, with the event FIFO at the
spine's north end and the window buffer at its south end, both turned R90.

Every release's runs, verdicts and figures are in `doc/release_notes.rst`.

## 1 Targets and results

The following table gives the targets against the current 100 MHz release and the
111 MHz grade. Each figure comes from the release run named in its column head unless
the cell names another. Where a cell holds two unnamed figures, the first is the
partition's and the second the top's. Release 1.4, the 100 MHz product rebuilt on the
grade's flow as the levels `quadrant_lp` and `sparse_conv_lp` to cut its workload power,
is built but not released, so release 1.1 stays the 100 MHz release (section 2).

| Target | 100 MHz, release 1.1 (release 1.1 run at `b2c759a`, `runs/release_1_1.rst`) | 111 MHz grade, release 1.3 (release 1.3 run at `f530184`, `runs/release_1_3.rst`) |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 100 MHz (10.0 ns) | 111.1 MHz (9.0 ns) |
| Setup slack, slow, func and mbist, at least 0 ns | partition +0.205 ns, top +0.300 ns | partition +0.037 ns, top +0.045 ns |
| Setup slack, slow, capture and shift | partition +0.894 and +5.306 ns, top +0.198 and +3.038 ns | partition +1.310 and +4.993 ns, top +0.381 and +2.223 ns |
| Hold slack, slow and fast, every mode | partition +0.027 ns, top +0.068 ns | partition +0.052 ns, top +0.053 ns |
| Flat timing across the levels, every mode, slow and fast | setup +0.027 ns, hold +0.039 ns | setup +0.038 ns, hold +0.052 ns |
| Skew between the levels, at most 0.30 ns | -0.170 to +0.179 ns slow | -0.157 to +0.076 ns slow, -0.070 to +0.009 ns fast |
| Partition `clk` pin slew, no worse than the partition's sign-off, at most 150 ps typical | 79.5 to 85.1 ps slow, 49.0 to 53.3 ps typical | 93.6 to 101.7 ps slow, 57.2 to 64.6 ps typical |
| Cycles per event with every neighbor active (at most 8), last write after acceptance uncontended (at most 20 cycles) | 8, 19 | 7.99, 19 |
| Workload power, typical corner (no limit set) | partition 35.25 mW, top 162.25 mW | partition 40.73 mW, top 186.77 mW |
| Cell area, with the partition die at most 2,890,000 um2 | partition 503,483 um2 on a 2,884,731 um2 die, top 216,594 um2 | partition 520,442 um2 on the same die, top 217,008 um2 |
| Static IR at 1.25 times the workload power, at most 0.5% partition and 1.1% top | sign-off 0.042% and 0.514%, own script 0.036% and 0.609% | sign-off 0.050% and 0.593%, own script 0.032% and 0.640% |
| Hold buffers, under 10% of cell area at each level | partition 2.86%, top 6.11% | partition 1.83%, top 6.03% |
| Scan chains, four a level, within 3%, at most 1,000 flops | partition 914 to 915, top 455 to 456 and 915 to 916 through each partition | partition 963 to 964, top 455 to 456 and 964 to 965 through each partition |
| Scan shift on the final netlists, every chain | all 24 chains flush, capture matches | all 24 chains compared |
| MBIST through the TAP, all macros in parallel, at most 15,000 cycles | done at 10,279 cycles, final netlists | done at 10,279 cycles, final netlists |
| Antennas, kit's deck and strict deck at most 220 | kit's deck clean, strict deck worst 208.2 | kit's deck clean, strict deck none at 200 or over |
| DRC, LVS, electrical and clock crossings | clean and met at both levels | clean and met at both levels |
| Hand-off views against flat timing, within 0.05 ns | 648 partition pins within 0.020 ns, the top's views not compared | 648 partition pins within 0.027 ns, 404 top ports within 0.039 ns (`make handoff-check` at `8bf6c99`) |
| Sign-off, SIGNOFF PASS at both levels | partition PASS (`quadrant_eco1`), top OPEN on mutants | partition PASS (also with `--release`), top OPEN on mutants |

Both runs are `make signoff SIGNOFF_ARGS="-j 4 --record"` in a fresh clone with an empty
build folder, followed by `make handoff` and `make handoff-check` (for the grade at
`8bf6c99`, which adds the run's rows to `runs/signoff.csv`). The commits after each run
change records, documents and the pending list only.

## 2 Open items

The design is not signed off. The partition is signed off in both releases, and the top
of each is SIGNOFF OPEN on the mutant check alone. The rows of `signoff/pending` are
given in the following table, each with its figure and cause.

| Key | Figure | Cause |
|---|---|---|
| `sparse_conv:mutants` | 25 of 30 against 26, control 19 of 20 (`runs/top_signoff_3.rst`) | The command's proofs run under fixed CPU limits of 20 s and 28 s, which `patience` does not raise, so three of the five survivors stay undecided. No valid stimulus of the functional modes reaches any of them, and own proofs stand in for three (`runs/mutant_proof_1.rst`, `runs/mutant_proof_2.rst`). |
| `sparse_conv_eco1:mutants` | the same 25 of 30 and five survivors (release 1.1 run) | The same draw, bench and RTL as `sparse_conv:mutants`. |
| `sparse_conv_111:mutants` | 25 of 30, control 19 of 20 (release 1.3 run) | The same proof limits on the same RTL, draw and bench at 9.0 ns, with the same five survivors. |
| `quadrant_lp:clocks` | port skew 0.541 ns against 0.5 in func and mbist, 0.670 against 0.6 in capture (third release 1.4 run at `561b05d`, `runs/lp_build_1.rst`) | The round that brought the typical clock slew from 163.5 to 134.3 ps sized the readout registers' leaf up, which brings them 0.31 ns ahead of the weak tree's other port registers. Each sized leaf must keep its arrival. |
| `quadrant_lp:goals` | 33.49 mW against 31.7 (first release 1.4 run at `d5c37a6`), 33.55 mW after the clock edge round (third run) | The banks' 12.7 mW follow their accesses, and 1,388 registers on the free clock take 5.1 mW at their clock pins. Gating the lane's tag and read data registers, an RTL change, would save about 2.4 mW (`runs/power_breakdown_1.rst`, `runs/power_levers_1.rst`). |
| `sparse_conv_lp:goals` | 155.66 mW against 146.0 (first release 1.4 run) | The partitions' 133.94 mW and the top's own 21.72 mW, which keeps the grade's tree. |
| `sparse_conv_lp:mutants`, `sparse_conv_lp:levels` | 25 of 30, the same five survivors (first release 1.4 run) | The same proof limits as the earlier tops, and the levels check fails while the partition's run fails. |

Release 1.4 has no run from an empty build folder at a release commit, no hand-off and
no own checks yet (`doc/release_notes.rst`, section 11). These weaknesses remain,
although no check fails on them:

- Release 1.1's top hand-off views are compared with nothing and are not fit for
  timing. `make handoff-check` now compares the typical-corner views too, which the
  grade's hand-off passes within 0.031 ns; no release run has done so.
- Release 1.1's flow keeps timing-driven placement off, repairs on global routes with
  the LEF's layer values and reads the kit's Liberty revision 0.1.4. The grade's flow
  has all three fixed, and release 1.1 stays as released to keep its stage hashes.

## 3 Building and testing

The project needs the machine's installed tools: Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, and the sign-off command
`signoff`, which is the project's sign-off (only SIGNOFF PASS counts as signed off).
`make model` also needs Debian's `rumur`.

The commands are given in the following table. LEVEL is `quadrant` or `sparse_conv`,
with `_111` for the grade or `_lp` for release 1.4.

| Command | What it does |
|---|---|
| `bash .ci/run` | the landing checks, the project's test command (about 10 minutes) |
| `make signoff` | every release to GDS, its sign-off runs and then every own script on it. `RELEASE=1.1`, `1.3` or `1.4` takes that release alone. From an empty build folder on 15 cores, release 1.1 alone took 2 h 24 min (release 1.1 run), release 1.1 with the grade 3 h 19 min (release 1.3 run), and release 1.4 reached both final databases in 1 h 42 min (`runs/lp_build_1.rst`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade`, `make lp` | the grade's or release 1.4's top to its final database, with its partition before it |
| `make handoff` | the hand-off views of release 1.1 into `build/handoff_eco1`, then the grade's into `build/handoff_111` (`HANDOFF_RELEASE=_eco1`, `_111`, `_lp` or empty, or `RELEASE=1.1`, `1.3` or `1.4`, serves one release alone), as `doc/handoff.rst` lists |
| `make handoff-check` | the top on the partition's hand-off views against flat timing at every partition pin, each mode at every handed-off corner, and for the grade the top's own views at its ports |
| `make power-breakdown` | the workload power of both levels of each release (or of `RELEASE`) by part, from their sign-off runs, failing unless the parts add up to sign-off's figure (`scripts/power_breakdown`) |
| `make ci` | the partition through global placement, with its scan chains |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `eco1-LEVEL` | a level through that stage, where `eco1` is release 1.1's ECO into `build/LEVEL_eco1` |
| `make views-quadrant` | the partition's abstract and one Liberty view a corner for the top |
| `make own-checks`, `own-checks-111`, `own-checks-lp` | the project's own scripts on release 1.1, the grade or release 1.4 |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |

The own scripts that are run by hand are given in the following table.

| Script | What it does |
|---|---|
| `scripts/latency/run.sh [OUT]` | last write of each uncontended event in every testbench run (`FIGURE last_write_cycles`) |
| `scripts/strict_antenna/run.sh GDS TOPCELL OUT` | the stricter copy of the kit's antenna deck from `signoff help closing`, derived at run time, failing over 220 and listing places from 200 to 220 |
| `scripts/reset_release/run.sh [OUT]` | `test=reset` at every `clk` period from 8.0 to 12.0 ns in 0.1 ns steps, each release at least 1.0 ns from an `rclk` edge (`FIGURE reset_release_nearest_ns`) |
| `scripts/unknowns/run.sh [OUT]` | the `readout_reset` run in Icarus, four-state, with no unknown at a partition port or top output |
| `scripts/mutant_proof/run.sh [OUT]` | SymbiYosys proofs of the top's mutant survivors, the issue unit's in `quadrant_issue` by default and the others with `MUTANT=mbist` or `MUTANT=bank` |
| `scripts/port_offset/run.sh [OUT]` | the flow's port timing against sign-off on the grade top's final database |
| `scripts/rc_correlation/run.sh LEVEL ODB OUT` | extracted against estimated wire parasitics, the source of the flow's scale factors |
| `scripts/route_detours.py DEF` | a report of routed nets over 1 mm and three times their pin box |
| `$PYTHON_EXE scripts/layout_zoom.py GDS X Y HALF OUT [LAYERS]` | a picture of a small GDS window for the run records, such as `runs/quadrant_eco1_jumper.png` (it checks nothing) |

`.ci/run` runs `signoff` for lock, design, bench, coverage and mutants, the partition's
flow to global placement and its views, the top's synthesis, the early sign-off of both
levels, the latency script, the floorplan check, the reset release sweep and the test
description's sequence tables. The latency script, the floorplan check and the sequence
tables must also fail on a spoiled input in CI, and the sweep's spoiled mode is shown in
its run record. Each own script under `scripts/` has a spoiled mode (`SPOIL=1`) that must
fail. A flow stage runs again only when the hash of its inputs changes, and `build/` may
be a link to a folder outside the checkout.

## 4 Repository

The folders are given in the following table.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `tests/`, `model/` | Verilog, one module per file (`common/` wrappers, `quadrant/`, `top/`), the testbench with its case generator and cases, the bit-exact reference model and the Murphi models |
| `constraints/`, `flow/`, `eco/` | SDC of each level by mode (with the grade's and release 1.4's own folders), the flow scripts by stage, and release 1.1's ECO scripts |
| `signoff/`, `scripts/` | sign-off configurations, locked limits and the pending list, and the project's own checks |
| `doc/` | specification, interface and register map, integration notes, test description, hand-off, design review record, release notes |
| `runs/` | run table, run records and layout pictures |
