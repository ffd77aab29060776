=====================================================
make signoff at 77e718a: both levels and own scripts
=====================================================

``make signoff SIGNOFF_ARGS="-j 4 --record"`` ran in the clean checkout at
``77e718a``, from 23:00 to 00:08. Its build folder was emptied at 20:38, and every
result in it was made there by make from committed files. The partition's stages
were up to date from the runs of that folder, since their inputs have not changed
since ``78f8da6``. The top was built from synthesis with the fixes of
``runs/top_signoff_1.rst``, the partition's sign-off ran beside the top's layout,
and the top's sign-off after it.

Layout
------

.. table:: Top by stage, slow and fast corners (ns)

   ==============  ========  ========  ========  ========
   Stage           func      shift     capture   hold
   ==============  ========  ========  ========  ========
   After the tree  +0.091    +2.053    -0.013    +0.080
   Routed          +0.485    +2.339    +0.240    -0.141
   After the ECO   +0.470    +2.358    +0.238    +0.059
   ==============  ========  ========  ========  ========

Nine leaf buffers took 25 clock pins over 250 um from their tree buffers. The
ECO's functional round split ``delaynet_5_tck`` over two buffers, put 6 buffers on
the nets of 1 slew, 2 fanout and 6 capacitance misses, and 3 hold buffers on 76
endpoints.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS quadrant: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN sparse_conv (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

.. table:: Sign-off figures of both levels

   ===============================  ===============  ===============
   Figure                           ``quadrant``     ``sparse_conv``
   ===============================  ===============  ===============
   Setup slack, worst mode          +0.205 ns        +0.178 ns
   Hold slack, worst mode, corner   +0.027 ns        +0.049 ns
   Clock slew, typical              80.6 ps          96.8 ps
   Port skew, worst mode            0.371 ns         0.581 ns
   Clock latency, slow              1.951 ns         3.624 ns
   Static IR, worst rail            0.042%           0.515%
   Workload power, typical          35.25 mW         162.25 mW
   Cell area                        503,483 um2      216,797 um2
   Placed cells                     25,000           9,325
   DRC, LVS                         clean            clean
   Mutants, all and control         27/30, 17/20     25/30, 19/20
   Coverage, lines and branches     99.47%, 99.09%   99.48%, 96.80%
   ===============================  ===============  ===============

The top's mutant check is the one open item. Its five survivors and why no valid
stimulus reaches them are in ``signoff/pending``; the fifth is shown equivalent in
the partition's context by ``scripts/mutant_proof/run.sh`` (``runs/mutant_proof_1.rst``).
The top's DRC ran with the extra rules, since the top has 9,331 cells.

Own scripts
-----------

Both floorplan checks, the scan chain checks (partition 914 to 915, top 455 to 456
and 915 to 916 through the partitions), hold buffers (partition 2.86%, top 6.24%),
IR (partition 0.030% and 0.036%, top 0.610% and 0.465% against 1.375%), the scan
shift simulation of all 24 chains, the four-state reset simulation, the MBIST and
TAP simulation (done 10,279 cycles after start, result 0x000003, 201 s), latency
(worst 19 cycles) and the unknowns run passed. Each own check also failed on its
spoiled copy. Two failed on the design:

.. table:: Own-script misses at ``77e718a``

   ==================  ==========================================  ==============================
   Script              Miss                                        Cause
   ==================  ==========================================  ==============================
   clock_tree, top     ``rclk`` registers 0.364 ns after the       the roots were balanced at
                       ``clk`` registers at the slow corner        the tree on estimated wires
                       (budget 0.30; +0.118 ns at fast)            (+0.05 ns); extraction moved
                                                                   them apart
   flat_timing         hold -0.013 ns at the fast corner on 10     the flat run's port reference
                       ``feature_data`` outputs, every mode        is the mean of all 16,405
                                                                   registers (1.447 ns), the
                                                                   sign-off's that of the top's
                                                                   own (1.375 ns), and the
                                                                   feature registers are clocked
                                                                   at 1.147 ns
   ==================  ==========================================  ==============================

Flat timing met setup in every mode (+0.027 ns in func at the slow corner) and found
no hold miss across the partition boundary (+0.116 ns). Both misses are left for an
ECO on this routed database: a delay at the ``clk`` root, which moves the
partitions and the top's ``clk`` registers together, and later clocks or hold
delay on the feature port registers.

Strict antenna deck
-------------------

The stricter copy of the kit's antenna deck from ``signoff help closing`` ran on the
top's final GDS in 12 minutes. It reported 220 markers under Ant.b on Metal2 to
TopMetal2, all for the same gates counted on each layer, with a worst cumulative
ratio of 206.0 against the limit of 200. The 220 that the manual allows for this
deck are not reached. That figure read only the Metal1 to Metal2 sums of each marker. The sums up
to Metal4 reach 238.0 at two pins of a bank macro, over the 220 (``runs/top_signoff_3.rst``).
