=====================================================
make signoff at 18dee39: both levels and own scripts
=====================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran in the clean checkout from 01:31 to
02:38, started at ``18dee39``. The build folder held the results of the make signoff
at ``77e718a`` (``runs/top_signoff_2.rst``), so the partition's stages and the top's
stages up to routing were up to date, and the top ran again from its ECO, which now
begins with the clock round of ``runs/top_eco_clock_1.rst``. At 01:47, before the
top's sign-off run started, the checkout was moved to ``b57b510``, which adds
``patience = 10`` to the top's sign-off configuration and a run record, and changes no
input of a flow stage. The partition's sign-off ran beside the top's ECO, and the
top's after it.

Layout
------

.. table:: Top by stage, slow and fast corners (ns)

   ==============  ========  ========  ========  ========
   Stage           func      shift     capture   hold
   ==============  ========  ========  ========  ========
   Routed          +0.485    +2.339    +0.240    -0.141
   After the ECO   +0.455    +2.358    +0.268    +0.057
   ==============  ========  ========  ========  ========

The clock round took 3 of the 18 balance buffers out of ``rclk`` and put 2 after the
feature output gate, as in the probe run. The functional round changed 60 cells and the
capture round 3. The antenna round needed three passes (17, 1 and 0 violating nets).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN sparse_conv (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. table:: Sign-off figures of both levels

   ===============================  ===============  ===============
   Figure                           ``quadrant``     ``sparse_conv``
   ===============================  ===============  ===============
   Setup slack, worst mode          +0.205 ns        +0.198 ns
   Hold slack, worst mode, corner   +0.027 ns        +0.067 ns
   Clock slew, typical              80.6 ps          96.8 ps
   Port skew, worst mode            0.371 ns         0.567 ns
   Clock latency, slow              1.951 ns         3.320 ns
   Static IR, VDD and VSS           0.042%           0.514%, 0.450%
   Workload power, typical          35.25 mW         162.25 mW
   Cell area                        503,483 um2      216,500 um2
   Placed cells                     25,000           9,310
   DRC, LVS                         clean            clean
   Mutants, all and control         27/30, 17/20     25/30, 19/20
   Coverage, lines and branches     99.47%, 99.09%   99.48%, 96.80%
   ===============================  ===============  ===============

The top's worst setup is in capture. In func it is +0.301 ns. The mutant check is the
one open item, with the same five survivors as at ``77e718a``. Its proofs ran under
the same CPU limits (20 s and 28 s) with ``patience = 10`` as without it.

Own scripts
-----------

Every own script passed. On the top, ``rclk`` now sits 0.006 ns before ``clk`` at the
slow corner and 0.039 ns before it at the fast corner (budget 0.30 ns). Flat timing
passes in every mode: setup +0.027 ns, hold +0.047 ns at the fast corner on
``feature_data[15]``, and the partition boundary +0.120 ns. Hold buffers are 6.11% of
the top's cell area and 2.86% of the partition's. The scan shift simulation flushed
all 24 chains at their listed lengths, with no capture mismatch. MBIST finished 10,279
cycles after its start, with the clean and the injected results read right. The reset
and unknowns simulations found no unknown, and the worst uncontended latency is 19
cycles. The four layout scripts (chains, hold buffers, clock tree, IR) failed on
their spoiled copies at both levels.

Strict antenna deck
-------------------

The stricter antenna deck of ``signoff help closing`` ran on the top's final GDS in
711 s. Its 220 markers all lie in the partition's cell, and the worst ones lie inside
the outlines of bank macros, so the gates that the deck counts there are the macros'
own. The worst cumulative ratio is 238.0, over the
Metal1 to Metal4 sum, at two pins of lane 3's bank (x 1193.4 um, y 307.2 and
309.2 um in the partition). That exceeds the 220 that may stand, on 8 markers of one
place. The next worst is 208.2. The partition's GDS is the same as at ``77e718a``,
whose record gave 206.0. That figure read only the Metal1 to Metal2 sums. The
partition's layout was not changed for this, so the place stays open.
