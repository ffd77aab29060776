=====================================
Channel units at the first synthesis
=====================================

The partition's cell count was measured at every accepted ``CHANNEL_UNITS`` before the
value was set. Each figure comes from a Yosys mapping to the slow Liberty with ABC,
outside the flow, with the four banks counted as cells.

.. table:: Partition cells by channel units

   =============  =============  ==============  ======================  ==================
   Units          Cells before   Cells after     Area after (um2)        Cycles per event
   =============  =============  ==============  ======================  ==================
   3              18,031         18,377          363,782                 8 (was 16)
   4              20,861         21,150          399,146                 8 (was 16)
   5              23,698         23,909          434,097                 8 (was 16)
   6              26,194         26,232          446,113                 8
   =============  =============  ==============  ======================  ==================

"Before" is the first RTL, in which fewer than six units read a bank only every fourth
cycle, so an event took 16 cycles and its last write landed 24 to 25 cycles after the
port. A bank reads only on even cycles, so six units sit idle half the time. The lanes
were changed to take the two passes on consecutive cycles and write at ``r + 7``, which
costs a register for the first half and gives 8 cycles per event and 18 to 19 cycles of
latency at every value ("after").

Three units come nearest the planned 18,000 cells and became the default. The flow's own
synthesis of the partition at three units gives 18,262 cells (361,633 um2 of standard
cells), and the testbench's workload run gives 7.99 cycles per event.
