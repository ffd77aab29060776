===============================================
Strict antenna check on the release 1.0 layout
===============================================

``scripts/strict_antenna/run.sh`` ran the stricter copy of the kit's antenna deck
(``signoff help closing``, section ihp-sg13g2) on the final GDS of both levels from a
``make signoff`` of ``0398286`` (release 1.0 with its README) on 23 December. The
partition's GDS was read at 10:28, 8 minutes after it was written, and the top's at
10:48. Both runs failed on one place of the partition at 238.0, the figure of
``runs/top_signoff_3.rst``, and found the same 220 markers.

Deck
----

The script derives the deck from the kit's ``antenna.drc`` into a temporary folder at
every run, with the manual's line:

.. code-block:: text

   sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
       -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc
   klayout -b -r strict.drc -rd input=GDS -rd topcell=TOP -rd report=REPORT -rd threads=N

The copy counts a layer's metal only while no diffusion is joined to the gate through
the layers up to it, and it sets the diode flag to 0, so that every net falls under
Ant.b (limit 200). The script fails when any of the edits did not take. The deck reads
``threads`` (the log prints ``KLayout will use N thread(s) in tiling mode``), but it
runs in deep mode, and both runs used about one core for most of their time.

Each Ant.b item in the report carries the net's ratio on every layer (``m1_ratio`` to
``tm2_ratio``) and the sums computed up to its own layer (``sum_m1_m2`` and so on, with
``m1_ratio`` for Metal1). ``summarize.py`` takes the sum named by the item's rule, groups
the gates of one cell with equal layer ratios within 5 um into a place, and fails on a
place over 220, on a marker of any other rule, on an item it cannot read and on a
report that lacks a rule. The record of ``77e718a`` read 206.0 because it took only
``sum_m1_m2``.

Runs
----

.. table:: Strict deck on the final GDS

   ============  ======================  =======  ======  =======  ==========  ========  ======================
   Level         GDS (SHA-256 prefix)    Threads  Time    Markers  At 200 up   Over 220  Worst
   ============  ======================  =======  ======  =======  ==========  ========  ======================
   quadrant      ``6911f1ae60a0230b``    4        343 s   220      21          1         238.0, Metal1-Metal4
   sparse_conv   ``666da97325465492``    3        561 s   220      21          1         238.0, Metal1-Metal4
   ============  ======================  =======  ======  =======  ==========  ========  ======================

The kit's own deck, run on the partition's GDS as a reference with 2 threads, found no
marker in 342 s. All 220 markers of the top lie in the partition's cell, at the same places, so no top
net reaches 200. The cumulative ratio calculation took 212 s of the partition's run and
391 s of the top's. The top's GDS differs from the one that ``runs/release_1_0.rst``
names (``7479806b07077da1``). This was not looked into.

.. code-block:: text

   FAIL strict_antenna_ratio      238.0 over Metal1-Metal4 (at most 220) in quadrant at 1193.42 308.46: Metal1 0.9, Metal2 46.5, Metal3 0.7, Metal4 189.9
   FAIL place quadrant            1193.42     308.46    238.0  Metal1-Metal4    2 gates, 8 markers
   PASS place quadrant             389.96     329.42    208.2  Metal1-Metal4    2 gates, 8 markers, may stand
   FAIL strict_antenna            220 markers in sparse_conv, 21 places at 200 or over, 1 over 220

Places
------

Each place is the n and p gate (0.2009 um2 together) of one bank input. The nets were
traced in the partition's GDS from the gate with the deck's connectivity, one layer at a
time, in a window round the bank, and each traced sum equals the report's. The pin is
the one whose Metal2 shape lies on the traced net. Drivers and lengths were read from
``final.odb``. The two markers that the release record gave as two pins (y 307.2 and
309.2 um) are the two gates of one pin. The places are listed in the following table,
with the layer whose connection joins the driver's diffusion.

.. table:: Places at 200 and over in the partition

   ==============  =============  ====================  ========================  ================  ================
   Ratio           Bank           Pin                   Driver                    Long run          Joined on
   ==============  =============  ====================  ========================  ================  ================
   238.0           lane 3         ``A_ADDR[0]``         ``wire2110`` (buf_4)      Metal4, 191 um    Metal5
   208.2           lane 2         ``A_MEN``             ``wire1367`` (buf_4)      Metal4, 191 um    Metal5
   208.0           lane 0         ``A_REN``             ``wire2416`` (buf_4)      Metal4, 186 um    Metal5
   206.9           lane 2         ``A_DIN[2]``          ``hold3433``              Metal2, 198 um    Metal3
   204.7           lane 1         ``A_MEN``             ``wire1369`` (buf_4)      Metal4, 160 um    Metal5
   200.8 to 204.5  lanes 0, 2, 3  14 ``A_DIN``, 2 tied  buffers, hold, tie cells  Metal2 or Metal4  Metal3 or Metal5
   ==============  =============  ====================  ========================  ================  ================

Every place is a bank input whose route crosses the channel between the bank's pin edge
(y 340.24 um for lanes 2 and 3, 1356.6 um for lanes 0 and 1) and the first logic rows
as one straight wire on one layer, and whose driver is joined only through the layer
above it. That run alone gives 160 to 197 of ratio. The bank's own Metal2
(``ANTENNAPARTIALMETALAREA`` in its LEF, 1.79 to 8.90 um2 on these pins) comes on top. ``A_ADDR[0]``
has the most (8.90 um2, 44.3 of ratio), so only lane 3's ``A_ADDR[0]``
(``net2042``) passes 220:

.. code-block:: text

   Layer    Gate side before the driver joins                         Ratio
   Metal1   0.182 um2, the bank's own                                   0.9
   Metal2   9.331 um2, 8.96 the bank's and 1.87 um routed              46.5
   Metal3   0.147 um2, 0.44 um routed                                   0.7
   Metal4   38.137 um2, 191.4 um at x 1196.4 from y 341.7 to 531.5    189.9
   Metal5   33.776 um2, 169.9 um west to wire2110 at 1027.20 532.98  joined

``check_antennas -net net2042`` on ``final.odb`` gives a cumulative ratio of 192.41 at
Metal4 (Metal2 1.80, Metal3 0.73, Metal4 189.88) against 200, with no violation. It
counts the routed metal only and leaves out the bank's Metal2, so the flow's antenna
repair had nothing to repair there. The layout was not changed.

Spoiled run
-----------

``SPOIL=1`` draws a probe of four gates of 0.5 um2 with Metal1 wires giving 240, 210,
240 and 100. The driver's diffusion of the third gate is joined only through Metal2.
The check failed on the gates at x 1 and 41 um and listed the one at x 21 as one that
may stand. The kit's own deck flagged only the gates at x 1 and 21. ``make
own-checks`` runs the probe after both levels, and it must show those three lines.
Runs with a time limit of 1 s, a top cell that does not exist, a missing GDS and
spoiled copies of the report (a bad number, a bad shape, a rule left out, a truncated
file, a sum tag removed, another rule's marker) each failed.

Not checked
-----------

``make own-checks`` was not run as a whole. Its strict antenna lines were run as make
prints them (``make -n``), on the probe and a missing GDS. The ECO folders that the
check reads by default (``build/quadrant_eco1``, ``build/sparse_conv_eco1``) did not
exist yet. Both decks together add about 15 minutes to ``make signoff``. klayout exits 0 when it
cannot write the report, with an ``ERROR`` line in its log (seen on the kit's deck with
a relative report path, which it takes from the GDS's folder), so the script fails on
that line and on a missing report.
