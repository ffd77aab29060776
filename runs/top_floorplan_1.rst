=====================================
Top floorplan: frame stages and spine
=====================================

The top from ``make signoff`` at ``57db91a`` missed setup by 11.347 ns because global
route took the frame bus, the event port and FIFO nets round the partitions
(``runs/top_route_2.rst``). The frame stages had followed their pins along the whole
north and south edges. The trials below ran in scratch builds on the partition's views
from that run, with the top's flow at ``a989b13`` and the changes named in each row.
Global route in the trials ran outside the flow with the flow's layer reserves,
congestion allowed and at most 30 passes (``global_route -congestion_iterations 30
-allow_congestion``).

Frame stages fixed on the spine
-------------------------------

The flow now fixes each frame stage as an array of 128 flip-flops in 22 columns and six
rows, centred on the spine's axis in its strip, bit b in column b / 6. The bus pins
stand within 150 um of the spine on either side. The strip guides are gone, since
nothing else needs them. Global placement ran without GPL-0305.

With the 299 um spine, 378 overflowing tracks were left after 30 passes, and the
wiring came to 3.50 m. The overflow sat beside the FIFO and just below it (y 2,800 to
3,100 um), on the frame bus, ``u_window.response_data`` and the FIFO pointers:

.. code-block:: text

   Metal2   260551   91680   35.19%   1 / 2 / 140
   Metal3   433744  122310   28.20%   2 / 1 / 115
   Metal4   478896  131717   27.50%   1 / 3 / 97
   Total   1858470  428324   23.05%   6 / 8 / 378
   [INFO GRT-0018] Total wirelength: 3501684 um

The FIFO blocks Metal1 to Metal4 and the partitions every signal layer, so every wire
from north to south passes the FIFO in the two 39 um channels beside it or on
TopMetal1 above it. On the placed database, 225 nets cross the line y = 3,200 um, 127 of
them the frame bus and 19 the event port, beside the FIFO's own pin nets in the east
channel. Lower layer reserves (0.2 on Metal2 and Metal3, 0.05 above) left 2,444
overflowing tracks and were not kept.

Wider spine
-----------

.. table:: Global route by spine width (overflow left after the passes, wiring)

   ========  ========================  ========================  ==========================
   Spine     Placed database           After the tree            Die (um)
   ========  ========================  ========================  ==========================
   299 um    378 after 30, 3.50 m      not run                   3,818.40 x 3,628.80
   340 um    0 after 13, 1.89 m        3 after 30, 2.10 m        3,859.68 x 3,628.80
   360 um    0 after 4, 1.88 m         0 after 5, 2.05 m         3,879.36 x 3,628.80
   ========  ========================  ========================  ==========================

The spine is now 360 um, 70 um a side of the FIFO, and the die 1.6% larger than at
299 um. The floorplan check allows a spine of up to 360 um.

Trial to routing at 360 um
--------------------------

The same scratch build went on through the flow's tree and route stages.

.. table:: Top by stage at the slow corner, hold at slow and fast (ns)

   ==============  ========  ========  ========  ========
   Stage           func      TNS       capture   hold
   ==============  ========  ========  ========  ========
   placed          -1.088    -72.196   -1.806    -0.471
   tree            -1.636    -180.473  -2.236    +0.081
   routed          -0.672    -36.422   -1.352    -0.210
   ==============  ========  ========  ========  ========

Global route in the flow cleared its overflow in five passes, and detailed routing
ended with no violation in 871 s for the stage. ``scripts/route_detours.py`` on a DEF
of the routed database lists 4 of 8,588 nets over 1 mm and three times their pin box,
all ``part_bist_fail`` bits of about 1.1 mm, against 35 nets of up to 7.7 mm before.
The worst path after the tree and after routing is inside the router
(``u_router.held_word[5]_reg`` to ``u_router.port[2].u_credit.count[2]_reg``, 26
cells), and not on a long wire.

An ECO on split nets
--------------------

A first ECO with hand-split nets (one tie a load, a buffer amid the loads of each net
that still missed, and every net over 600 um cut) ran in this trial and in the
partition. In both, ``global_route -end_incremental`` was still in its maze routing
after 100 minutes at one core, and the top's setup repair had stopped on GRT-0703 (no
routing segment at a pin). Both runs were stopped, and that ECO is not in the flow.
The flow's ECO now reads the extracted parasitics with sign-off's capacitance scale at
each corner (1.12 slow, 0.88 fast), repairs slew and load with the flow's margins, and
runs its functional rounds even when timing is met.

After the ECO
-------------

With that ECO and the sizing-only retry of ``flow/eco_guarded.tcl`` (``fe93923``), the
trial's four rounds (func, capture, shift, antenna) ended as follows, on the flow's
nominal extraction (``eco_timing.txt``):

.. code-block:: text

   func         -0.254     -2.528      0.049
   shift         2.733      0.000      0.049
   capture      -0.858     -2.906      0.049

The functional round's setup repair stopped on GRT-0703 and its sizing-only retry took
the slow-corner slack on sign-off's scale from -1.465 to -0.663 ns. The capture round
stopped on RSZ-0074 and its retry reached -1.027 ns at ``scan_out[2]``. The antenna
round began with 12 violating nets. Sign-off did not run on this trial, and the
partition's ECO with the new parasitics had not finished its first round when this
record was written.
