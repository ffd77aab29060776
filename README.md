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

The picture is the final top of the 111 MHz grade from the release 1.5 build on the
5 um ring gap, after its repair round. It shows the four partitions around the spine,
with the event FIFO at the spine's north end and the window buffer at its south end,
both turned R90.

Every release's runs, verdicts and figures are in `doc/release_notes.rst`.

## 1 Targets and results

Release 1.5 mends three faults of the RTL that releases 1.1 and 1.3 laid out (decay
after `rst_n`, the feature port's rate, and the new TDO enable `tdo_en`) and lays out
both levels again at 100 MHz and at the 111 MHz grade (`runs/rtl_mends_1.rst`,
`runs/release_1_5.rst`). A repair round of each top on sign-off's cell views then
closes the 100 MHz top and the grade's flat capture path (`runs/top_repair_1.rst`).
With the locked TAP port limit naming `tdo_en`, both levels are signed off at both
clocks (`runs/signoff_tdo_en_1.rst`). The top's core ring then took 5.0 um between its
bands for the kit's TopMetal2 rule TM2.bR, and both tops were laid out again and
signed off (`runs/tm2_ring_space_1.rst`). The following table gives the targets
against both. Every figure comes from the release 1.5 build on the 5 um ring gap, in
one build folder started empty, whose stages are all up to date at `b6da0ce`
(`STAGE_DRY=1`), and from its sign-off runs, own checks and hand-off checks; the
tops' release runs are those of `52525e2` (grade) and `5186085` (100 MHz), and the
hand-off that of `b6da0ce`. Where a cell holds two unnamed figures, the first is the
partition's and the second the top's.

| Target | 100 MHz (`quadrant_eco1`, `sparse_conv_eco1`) | 111 MHz grade (`quadrant_111`, `sparse_conv_111`) |
|---|---|---|
| Core clock, slow corner (1.08 V, 125 C) | 100 MHz (10.0 ns) | 111.1 MHz (9.0 ns) |
| Setup slack, slow, func and mbist, at least 0 ns | partition +0.239 ns, top +0.266 ns | partition +0.045 ns, top +0.100 ns |
| Setup slack, slow, capture and shift | partition +0.306 and +5.165 ns, top +0.521 and +2.543 ns | partition +1.386 and +4.888 ns, top +0.357 and +3.719 ns |
| Hold slack, every mode and corner | partition +0.072 ns, top +0.067 ns | partition +0.054 ns, top +0.051 ns |
| Flat timing across the levels, every mode, slow and fast | setup +0.016 ns (capture +0.087 ns), hold +0.021 ns | setup +0.045 ns (capture +0.154 ns), hold +0.045 ns |
| Skew between the levels, at most 0.30 ns | -0.146 to +0.170 ns slow, -0.035 to +0.097 ns fast | -0.159 to +0.093 ns slow, -0.044 to +0.010 ns fast |
| Clock slew, typical, at most 150 ps | 100.5 ps and 139.4 ps | 81.9 ps and 96.0 ps |
| Port skew, at most 0.5 ns, 0.6 ns in capture | partition 0.177 ns, top 0.372 ns (`rclk`), `clk` 0.317 ns in capture | met at both levels, top 0.237 ns |
| Electrical, slew, capacitance and fanout | met at both levels | met at both levels |
| Cycles per event with every neighbor active (at most 8), last write after acceptance uncontended (at most 20 cycles) | 8, 19 | 8, 19 |
| Feature port, idle frame, first word to last | 32,766 cycles | 32,766 cycles |
| Workload power, typical corner (no limit set) | partition 36.23 mW, top 170.13 mW | partition 41.94 mW, top 196.00 mW |
| Cell area, with the partition die at most 2,890,000 um2 | partition 500,876 um2 on a 2,884,731 um2 die, top 228,195 um2 | partition 520,384 um2 on the same die, top 226,991 um2 |
| Static IR at 1.25 times the workload power, at most 0.5% partition and 1.1% top | sign-off 0.053% and 0.533%, own script 0.038% and 0.647% | sign-off 0.042% and 0.616%, own script 0.043% and 0.694% |
| Hold buffers, under 10% of cell area at each level | partition 2.91%, top 6.19% | partition 2.05%, top 6.07% |
| Scan chains, four a level, within 3%, at most 1,000 flops | partition 914 to 915, top 477 to 478 and 915 to 916 through each partition | partition 964 to 965, top 477 to 478 and 965 to 966 through each partition |
| Scan shift and MBIST through the TAP on the final netlists | all chains shift, MBIST done at 10,279 cycles (limit 15,000), `tdo_en` right at every sample | the same |
| Antennas, kit's deck and strict deck at most 220 | kit's deck clean, strict deck clean after the ECO's jumpers | kit's deck clean, strict deck clean |
| DRC, LVS and clock crossings | clean and met at both levels; TopMetal2 rule TM2.bR, own check: 0 markers | clean and met at both levels; TopMetal2 rule TM2.bR, own check: 0 markers |
| Mutants, at least 85% over all modules | 26 of 30 at the top | 26 of 30 at the top |
| Hand-off views against flat timing, within 0.05 ns | 648 partition pins within 0.045 ns, every mode and corner | 648 partition pins within 0.021 ns, 405 top ports within 0.033 ns, every corner |
| Sign-off | partition PASS and top PASS, each also with `--release` | partition PASS and top PASS, each also with `--release` |

## 2 Open items

Release 1.5 is signed off: `quadrant_eco1`, `sparse_conv_eco1`, `quadrant_111` and
`sparse_conv_111` each give SIGNOFF PASS, also with `--release`, and both clocks are
handed off (`make handoff`: `build/handoff_eco1` at 100 MHz, `build/handoff_111` for
the grade), with `make handoff-check` passing. What stays open is given below.

- Release 1.4's low-power build (`RELEASE=1.4`) is not released, keeps its rows in
  `signoff/pending`, and was not built on the mended RTL.
- Release 1.1's flow, which the 100 MHz levels use, keeps timing-driven placement off,
  reads the kit's Liberty revision 0.1.4, and writes top views that are not fit for
  timing. The top's last round (`eco/top_repair.tcl`) reads sign-off's revision 0.1.3
  and repairs what the flow read met: hold in the window sequencer's skid, one tie
  net's slew and one scan chain head's capture port skew. Diodes then take the
  antenna ratios that its own reroute breaks (2 nets and 3 diodes at 100 MHz).
- Sign-off's `drc` cannot find a miss of the kit's TopMetal2 rule TM2.bR: the kit's
  deck checks TopMetal2 against its own wide part, whose shared edges KLayout's
  default shielding takes as screening every pair, so the rule reports nothing even
  on bands 4 um apart. The own check `make tm2-wide-space` (`scripts/tm2_wide_space`)
  stands in for that rule, with shielding off, and reads 0 markers on all four
  released levels; the ring's earlier 4 um gap broke it at both tops
  (`runs/tm2_ring_space_1.rst`).
- `make own-checks` on the 100 MHz levels had not reached the end of its strict
  antenna deck and the deck's probe when these records landed. The same deck, run by
  hand on both final GDS files, found no place over 220 (`runs/tm2_ring_space_1.rst`).
- The integration notes' outline and keep-out tables name the release 1.0 build of
  `77e718a`.
- The reference model (`model/sce_model.py`) runs the catch-up sweep after `rst_n`
  ahead of the partition's next word with any timestamp, while the design lets a word
  with an older timestamp go ahead of it (interface, section Refresh). The top never
  sends such a word, since its idle time keeper waits for the first timestamp after
  `rst_n`, so no testbench run tells the two apart; a run at a partition's own ports
  with that order would find the model wrong.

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
| `make signoff` | release 1.5 to GDS, both levels at 100 MHz with their ECO and at the grade, their sign-off runs and then every own script on them. `RELEASE=1.4` builds the low-power levels instead. Releases 1.1 to 1.3 are built at their tags (`v1.1` is `94857fe`, `v1.3` is `b547fa3`). From an empty build folder on 15 cores, release 1.5 reached its last final database in 2 h 40 min before the tops' repair round, which adds about 7 minutes of stages, with sign-off runs and the ECO's jumper trials beside it (`runs/release_1_5.rst`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make grade`, `make lp` | the grade's or release 1.4's top to its final database, with its partition before it |
| `make handoff` | the hand-off views of the 100 MHz levels into `build/handoff_eco1`, then the grade's into `build/handoff_111` (`HANDOFF_RELEASE=_eco1`, `_111`, `_lp` or empty, or `RELEASE=1.4`, serves one set alone), as `doc/handoff.rst` lists |
| `make handoff-check` | the top on the partition's hand-off views against flat timing at every partition pin, each mode at every handed-off corner, and for the grade the top's own views at its ports |
| `make power-breakdown` | the workload power of both levels of each release (or of `RELEASE`) by part, from their sign-off runs, failing unless the parts add up to sign-off's figure (`scripts/power_breakdown`) |
| `make ci` | the partition through global placement, with its scan chains |
| `make place-LEVEL`, `cts-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL`, `eco1-LEVEL` | a level through that stage, where `eco1` is the 100 MHz levels' ECO into `build/LEVEL_eco1` (`eco/jumper.py`, and `eco/clock_pins.tcl` with `eco/top_repair.tcl`), and the grade top's `final` starts with `eco/top_repair.tcl` |
| `make views-quadrant` | the partition's abstract and one Liberty view a corner for the top |
| `make own-checks`, `own-checks-111`, `own-checks-lp` | the project's own scripts on the 100 MHz levels, the grade or release 1.4 |
| `make model` | the two Murphi protocol models (outside CI, about 6 minutes) |
| `make tm2-wide-space` | the kit's TopMetal2 rule TM2.bR on the final GDS of `quadrant_eco1`, `sparse_conv_eco1`, `quadrant_111` and `sparse_conv_111`, with KLayout's shielding off (`scripts/tm2_wide_space`), failing on any marker |

The own scripts that are run by hand are given in the following table.

| Script | What it does |
|---|---|
| `scripts/latency/run.sh [OUT]` | last write of each uncontended event in every testbench run (`FIGURE last_write_cycles`) |
| `scripts/strict_antenna/run.sh GDS TOPCELL OUT` | the stricter copy of the kit's antenna deck from `signoff help closing`, derived at run time, failing over 220 and listing places from 200 to 220 |
| `scripts/reset_release/run.sh [OUT]` | `test=reset` at every `clk` period from 8.0 to 12.0 ns in 0.1 ns steps, each release at least 1.0 ns from an `rclk` edge (`FIGURE reset_release_nearest_ns`) |
| `scripts/unknowns/run.sh [OUT]` | the `readout_reset` run in Icarus, four-state, with no unknown at a partition port or top output |
| `scripts/mutant_proof/run.sh [OUT]` | SymbiYosys proofs of mutants that survived the top's check before release 1.5, the issue unit's in `quadrant_issue` by default and the others with `MUTANT=mbist` or `MUTANT=bank` |
| `scripts/port_offset/run.sh [OUT]` | the flow's port timing against sign-off on the grade top's final database |
| `scripts/rc_correlation/run.sh LEVEL ODB OUT` | extracted against estimated wire parasitics, the source of the flow's scale factors |
| `scripts/route_detours.py DEF` | a report of routed nets over 1 mm and three times their pin box |
| `$PYTHON_EXE scripts/layout_zoom.py GDS X Y HALF OUT [LAYERS]` | a picture of a small GDS window for the run records, such as `runs/quadrant_eco1_jumper.png` (it checks nothing) |

`.ci/run` runs `signoff` for lock, design, bench, coverage and mutants, the partition's
flow to global placement and its views, the top's synthesis, the early sign-off of both
levels, the latency script, the floorplan check, the reset release sweep, the test
description's sequence tables and the TopMetal2 wide-line space check on drawn cases.
The latency script, the floorplan check and the sequence tables must also fail on a
spoiled input in CI, the wide-line space check on four of its drawn cases, and the
sweep's spoiled mode is shown in its run record. Each other own script under `scripts/`
has a spoiled mode (`SPOIL=1`) that must fail; the wide-line space check's is also run
in CI. A flow stage runs again only when the hash of its inputs changes, and `build/`
may be a link to a folder outside the checkout.

## 4 Repository

The folders are given in the following table.

| Folder | Contents |
|---|---|
| `rtl/`, `tb/`, `tests/`, `model/` | Verilog, one module per file (`common/` wrappers, `quadrant/`, `top/`), the testbench with its case generator and cases, the bit-exact reference model and the Murphi models |
| `constraints/`, `flow/`, `eco/` | SDC of each level by mode (with the grade's and release 1.4's own folders), the flow scripts by stage, and the ECO scripts of the 100 MHz levels and of both tops' repair round |
| `signoff/`, `scripts/` | sign-off configurations, locked limits and the pending list, and the project's own checks |
| `doc/` | specification, interface and register map, integration notes, test description, hand-off, design review record, release notes |
| `runs/` | run table, run records and layout pictures |
