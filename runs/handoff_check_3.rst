===============================================
The grade top's own views against flat timing
===============================================

.. sectnum::

``make handoff-check`` compared only the partition's views with flat timing, so the
top's hand-off views of the 111 MHz grade had never been judged. The run below used
the finished folders ``build/handoff_111``, ``build/signoff/sparse_conv_111`` and
``build/signoff/quadrant_111``. No layout stage, hand-off view or sign-off run was
started for this record.

What is compared
================

``flow/handoff/liberty.tcl`` writes each view of the top with ``write_timing_model``
from the top's final database, its sign-off parasitics and the mode's constraints
without ``set_driving_cell``, with the partitions read as their hand-off views. The
model keeps OpenSTA's values. Each data input has a scalar setup and hold arc against
its clock, equal to the data delay less the clock latency plus the register's own
check, measured with ideal port edges and without the 5% derates. Each output has a
clocked arc over the load, from its latest path without derates. The clock pins carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, and the view holds no
combinational arc.

``scripts/flat_timing/compare_top.sh`` times both forms in every mode at the slow and
the fast corner. The flat session reads both final netlists, the top's SPEF and the
partition's SPEF under each instance, and the grade's committed constraints of the
mode, and writes the setup and hold slack at each of the 404 data ports. The view
session reads the view as one cell in a wrapper with the same ports, as an integrator
places it. It applies the same clocks, uncertainty, derates, drive, load, mode pins
and port exceptions, so the view's clocked delays are derated as any cell's. Each port
delay is moved from its reference register onto the clock by that register's arrival,
because the view holds no register. OpenSTA takes the late arrival of a reference pin
for every max check and the early one for every min check, and credits no common
clock path against it, so both forms see the same times at every port. The eight
exceptions and the case value on pins inside the top are left out, since the view
holds their effect in its arcs.

A port fails when its slack differs by more than 0.05 ns, the margin of the partition
check, or is timed in one form only.

Results
=======

The check was run through make, with the view targets held as built (``-o`` on each
of the 24 Liberty files, whose sources the checkout had made newer), four sessions at
a time of one thread each::

   FLAT_JOBS=4 make handoff-check-one HANDOFF_RELEASE=_111 \
     HANDOFF_CHECK_OUT=build/own_111/handoff_views_top/partition \
     HANDOFF_TOP_CHECK_OUT=build/own_111/handoff_views_top/top -o ...

The partition check passed again with the figures of ``runs/release_1_2.rst``, and
the top check failed in every mode at both corners.

.. code-block:: text

   mode     corner  ports setup_view setup_flat setup_diff hold_view hold_flat hold_diff untimed verdict largest difference at
   func     slow      404      0.368      0.113     +3.899     0.239     0.235    +0.345       0 FAIL    rrst_n (setup)
   func     fast      404      2.092      1.969     +1.616     0.103     0.069    +0.132       0 FAIL    scan_in[3] (setup)
   shift    slow      404      2.301      2.266     +3.914     0.239     0.235    +0.345       0 FAIL    rrst_n (setup)
   shift    fast      404      2.978      2.984     +1.636     0.103     0.069    +0.138       0 FAIL    rrst_n (setup)
   capture  slow      404      0.545      0.297     +3.914     0.239     0.235    +0.345       0 FAIL    rrst_n (setup)
   capture  fast      404      2.158      2.091     +1.636     0.103     0.069    +0.132       0 FAIL    rrst_n (setup)
   mbist    slow      404      0.368      0.113     +3.899     0.239     0.235    +0.345       0 FAIL    rrst_n (setup)
   mbist    fast      404      2.092      1.969     +1.616     0.103     0.069    +0.132       0 FAIL    scan_in[3] (setup)
   Margin 0.050 ns; 3560 port checks over it or untimed in one form.
   The typical corner's views (sparse_conv_MODE_typ.lib, 1.20 V and 25 C) are not compared.
   compare: FAIL
   compare_top: 131 s

The worst difference (view less flat) in each mode and corner is given in the
following table, with the resets and static ``scan_in`` pins apart from the clocked
data ports. Every difference over the margin is optimistic.

.. table:: Largest difference at the top ports, view less flat, in ns

   =======  ======  ===================  ======================  ======================  ===============
   Mode     Corner  Resets, static scan  Data inputs, setup      Data inputs, hold       Outputs, setup
   =======  ======  ===================  ======================  ======================  ===============
   func     slow    +3.899 ``rrst_n``    +0.345 ``event_valid``  +0.345 ``frame_in``     +0.054
   func     fast    +1.616 ``scan_in``   +0.139 ``event_valid``  +0.132 ``frame_in``     within
   shift    slow    +3.914 ``rrst_n``    +0.345 ``event_valid``  +0.345 ``frame_in``     +0.054
   shift    fast    +1.636 ``rrst_n``    +0.139 ``event_valid``  +0.138 ``scan_en``      within
   capture  slow    +3.914 ``rrst_n``    +0.345 ``event_valid``  +0.345 ``frame_in``     +0.054
   capture  fast    +1.636 ``rrst_n``    +0.139 ``event_valid``  +0.132 ``frame_in``     within
   mbist    slow    +3.899 ``rrst_n``    +0.345 ``event_valid``  +0.345 ``frame_in``     +0.054
   mbist    fast    +1.616 ``scan_in``   +0.139 ``event_valid``  +0.132 ``frame_in``     within
   =======  ======  ===================  ======================  ======================  ===============

At the slow corner in func the ports of each kind read as follows (slack in ns).

.. code-block:: text

   port            direction  flat setup  flat hold  view setup  view hold
   rrst_n          input      7.3248      -          11.2240     -
   scan_in[0]      input      8.3551      -          12.2215     -
   event_valid     input      4.1747      0.4369     4.5195      0.6489
   frame_in[123]   input      0.3888      1.4802     0.6407      1.8256
   frame_out[0]    output     3.1777      0.3887     3.2320      0.3940

Causes
======

The resets and, in func and mbist, ``scan_in`` are bounded from the pin with the clock
latency ignored. Their model arcs still subtract the latency of the clock tree behind
them (``rrst_n`` has a setup of -2.311 ns at the slow corner), so the view is
optimistic by that latency, 3.9 ns at the slow and 1.6 ns at the fast corner. The
partition's views measure these arcs again with the latency ignored, and the top's do
not.

Every clocked input is optimistic by about 5% of its data delay plus the clock
latency at its register, for setup and for hold alike. The model times its checks
without the derates, and the level above does not derate check arcs, so the top's own
OCV is lost. The partition's views carry it in their measured tables, and the top's
do not.

The outputs are within 0.05 ns at the fast corner and up to 0.054 ns optimistic at
the slow one. The model times ``clk`` with an ideal edge, while the port's driver
gives the top's first clock buffer a slower input, and the view's arcs have no clock
slew axis.

Not compared
============

The typical corner's views ``sparse_conv_MODE_typ.lib`` (1.20 V, 25 C) are written by
``make handoff`` and compared by no check, at either level. The clock tree path arcs
are not judged, since OpenSTA does not use them in path timing. The slack at the clock
ports themselves, the ports held by case analysis and ``scan_out`` outside shift and
capture are untimed in both forms. The eight inner exceptions, mostly the event
FIFO's crossings and the lockup latches, are timed only in the flat form.

Failing inputs
==============

``scripts/flat_timing/test_compare.sh`` passes its 19 cases, 8 of them on the top's
port tables. The spoiled top cases fail as they must, among them a reset whose view
slack carries the clock latency, an output hold 0.06 ns apart, a port timed in one
form only, a partition table in place of the port table, the partition's view named
by a top session, and a session stopped by its time limit. The run above is itself a
failing case of the real views.
