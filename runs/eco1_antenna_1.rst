======================================================
Release 1.1 ECO of the partition: strict antenna deck
======================================================

The release 1.0 databases were rebuilt on 23 December by ``make signoff`` in a fresh
clone at ``0398286`` with an empty build folder (``runs/rebuild_1_0.rst``). The
partition's ECO, ``make eco1-quadrant``, then ran from ``e6957e8`` onward on that
build folder. Make reported every release 1.0 stage of both levels as up to date, so
the stage hashes, which cover every input's content and each command, are those of
release 1.0.

Cause
-----

The strict deck of ``signoff help closing`` on the 1.0 partition GDS
(``runs/strict_antenna_1.rst``) found one place over 220:

.. code-block:: text

   FAIL place quadrant   1193.42   309.47   238.0  Metal1-Metal4   2 gates, 8 markers

Both gates belong to ``lane[3].u_lane.u_bank.macro/A_ADDR[0]``, net ``net2042``.
The net leaves the bank's pin edge (y 340.11 um) on a short Metal2 and Metal3 stub,
crosses the 190 um channel to the first logic rows on one Metal4 run at x 1196.16 um,
and joins its driver ``wire2110`` only through Metal5. While Metal4 is etched, the
whole run is joined to the gate and no diffusion is, which gives 189.9 of ratio. The
bank's own Metal2 adds 46.5, which ``check_antennas`` leaves out, since it reads only
the routed metal (192.41 against 200 there). The other 20 places between 200 and 220
have the same crossing on Metal4 or Metal2 with less bank metal.

Fix
---

``eco/jumper.py`` cuts the Metal4 run 1.25 um above the pin and bridges the cut with
0.84 um of Metal5 between two ``Via4_YX`` cuts. The place is the first one along the
run, from the pin, where the Metal5 and its via pads keep 0.21 um to every other Metal5
shape, patch and supply stripe (the deck's minimum). The first 5 um above the pin hold
six tie-off nets on Metal5 and the VSS stripe at 345.27 um, so the jumper lies between
the tie-off net at 342.72 um and that stripe. The gate then sees 1.25 um of Metal4
while Metal4 is etched, and the rest of the run joins it together with the driver.

No router runs. The script decodes the net's wire, rewrites it with the jumper, and
writes the database. ``flow/final.tcl`` and ``flow/gds.py`` then write the netlist and
GDS as in release 1.0. The DEF of the ECO's database differs from release 1.0's in this
one net, in the five lines below, and no cell is added or moved, so ``[frozen]`` keeps
``base_layers`` in ``signoff/quadrant_eco1.toml``.

.. code-block:: text

   - NEW Metal4 ( 1196160 341880 ) ( * 417600 )
   + NEW Metal4 ( 1196160 341880 ) ( * 343130 )
   + NEW Metal4 ( 1196160 343130 ) Via4_YX
   + NEW Metal5 ( 1196160 343130 ) ( * 343970 )
   + NEW Metal4 ( 1196160 343970 ) Via4_YX
   + NEW Metal4 ( 1196160 343970 ) ( * 417600 )

The release 1.0 ECO rounds destroy the wires of all 727 nets on bank pins in every
round, because the router can't read back its angled jogs at the macro pins (DRT-1010),
and their antenna ratios come back each time. This ECO avoids that by not routing.
Two router trials came first, on copies of the 1.0 database:

- Narrowing the signal layers to Metal2 to Metal4 for the reroute of ``net2042`` stopped
  the detailed router at the first net with a Metal5 guide (DRT-0155), as the manual
  warns.
- Closing Metal5 and most of Metal2 to the incremental global route by layer
  adjustment did not change the reroute: ``net2042`` came back on 194.2 um of Metal4
  and 168.3 um of Metal5. The detailed router also met 561 spacing violations on
  Metal1 and Metal2 in its first pass and rerouted 121 other nets, clock nets among
  them, before it reached zero. No DRT-1010 was seen with only ``net2042`` destroyed.

The first jumper trial lost the router's three minimum-area patches of the net,
because the Python binding of the wire decoder can't return a rectangle. Its partition
sign-off run failed DRC on M3.d at both ends of the net. The script now reads the
patches, in order, from the net's DEF, and stops if a patch's point differs from the
wire's.

Result
------

Strict deck on the partition's final GDS, ``scripts/strict_antenna/run.sh``:

.. list-table::
   :header-rows: 1

   * - Layout
     - Markers
     - Places 200 to 220
     - Over 220
     - Worst
   * - Release 1.0 (rebuilt)
     - 220
     - 20
     - 1 (238.0, ``A_ADDR[0]`` of lane 3)
     - 238.0
   * - ECO, ``build/quadrant_eco1/final.gds``
     - 212
     - 20
     - 0
     - 208.2 (``A_MEN`` of lane 2, x 389.96, y 329.42 um)

The deck took 458 s on three threads. The 20 places that may stand are listed in the
run's ``strict_antenna.txt`` by ``make signoff``; each is a bank input crossing the
channel on one wire, between 200.8 and 208.2.

Pictures
========

``runs/quadrant_1_0_jumper.png`` (release 1.0) and ``runs/quadrant_eco1_jumper.png``
(the ECO) show a 5 um window about the cut, Metal3 to Metal5, from the final GDS files
of the release 1.1 run (``runs/release_1_1.rst``). In the ECO the Metal4 run of
``A_ADDR[0]`` (the third column from the left) stops at the lower Via4, 1.25 um above
the pin's via, and goes on from the upper Via4 0.84 um higher; Metal5 joins the two.
The hatched band at the top is the VSS stripe on Metal5. They were written by
``scripts/layout_zoom.py``:

.. code-block:: text

   $PYTHON_EXE scripts/layout_zoom.py build/quadrant/final.gds 1196.16 343.0 2.5 \
     runs/quadrant_1_0_jumper.png Metal3,Via3,Metal4,Via4,Metal5
   $PYTHON_EXE scripts/layout_zoom.py build/quadrant_eco1/final.gds 1196.16 343.0 2.5 \
     runs/quadrant_eco1_jumper.png Metal3,Via3,Metal4,Via4,Metal5
