================================================
Port timing of the ECO sessions against sign-off
================================================

The top's port delays count from the register nearest the mean clock arrival, which
``at_mean_arrival`` picks as the constraints are read. The grade's ECO now reads the
constraints after the extracted parasitics and reads the parasitics once more, as
sign-off does. ``scripts/port_offset/run.sh`` opens ``sparse_conv_111``'s final
checkpoint in one openroad session a mode, with the flow's own setup
(``flow/util.tcl``, ``read_routed_checkpoint``, both repair corners, the SPEF copies
that ``flow/extract.tcl`` writes), and compares each clock's reference register and the
worst slack of paths from an input port or to an output port with the sign-off run's
``sta.tsv``. Setup counts setup, output setup and latch setup checks, and hold counts
their hold checks. Recovery, removal and gating checks are left out. Both sides take
the worst path to each endpoint in each path group, as sign-off lists them. The limit is
0.02 ns.

The checkpoint was built with the old order and a 0.30 ns setup margin in the top's ECO.
The comparison is about the analysis order on that fixed database. Every run used 4
threads in total, one a session, and took 10 to 26 s.

1. Results
----------

The new order, as the grade's ECO now runs it, gives these slacks (ns). It fails.

======== ======= ====== ====== ======== ====== =======
Mode     Corner  Check  Flow   Sign-off Diff   Verdict
======== ======= ====== ====== ======== ====== =======
func     slow    setup  0.246  0.301    -0.055 FAIL
func     slow    hold   0.285  0.325    -0.040 FAIL
func     fast    setup  2.026  2.062    -0.036 FAIL
func     fast    hold   0.072  0.099    -0.027 FAIL
shift    slow    setup  2.266  2.268    -0.002 ok
shift    slow    hold   0.285  0.325    -0.040 FAIL
shift    fast    setup  2.985  2.986    -0.001 ok
shift    fast    hold   0.072  0.099    -0.027 FAIL
capture  slow    setup  0.430  0.496    -0.067 FAIL
capture  slow    hold   0.285  0.325    -0.040 FAIL
capture  fast    setup  2.143  2.176    -0.032 FAIL
capture  fast    hold   0.072  0.099    -0.027 FAIL
mbist    slow    setup  0.246  0.301    -0.055 FAIL
mbist    slow    hold   0.285  0.325    -0.040 FAIL
mbist    fast    setup  2.026  2.062    -0.036 FAIL
mbist    fast    hold   0.072  0.099    -0.027 FAIL
======== ======= ====== ====== ======== ====== =======

Each worst path is the same path as sign-off's except capture slow setup
(``feature_ready`` against sign-off's ``event_valid``). The reference registers' mean
latency agrees with sign-off's within 0.006 ns for every clock.

With ``SPOIL=1`` the constraints are read ahead of the parasitics, as before the change.
The run fails, as it must.

======== ======= ====== ====== ======== ====== =======
Mode     Corner  Check  Flow   Sign-off Diff   Verdict
======== ======= ====== ====== ======== ====== =======
func     slow    setup  0.460  0.301    +0.159 FAIL
func     slow    hold   0.310  0.325    -0.015 ok
func     fast    setup  2.117  2.062    +0.055 FAIL
func     fast    hold   0.077  0.099    -0.022 FAIL
shift    slow    setup  2.266  2.268    -0.002 ok
shift    slow    hold   0.310  0.325    -0.015 ok
shift    fast    setup  2.985  2.986    -0.001 ok
shift    fast    hold   0.077  0.099    -0.022 FAIL
capture  slow    setup  0.406  0.496    -0.090 FAIL
capture  slow    hold   0.310  0.325    -0.015 ok
capture  fast    setup  2.138  2.176    -0.038 FAIL
capture  fast    hold   0.077  0.099    -0.022 FAIL
mbist    slow    setup  0.460  0.301    +0.159 FAIL
mbist    slow    hold   0.310  0.325    -0.015 ok
mbist    fast    setup  2.117  2.062    +0.055 FAIL
mbist    fast    hold   0.077  0.099    -0.022 FAIL
======== ======= ====== ====== ======== ====== =======

In the old order ``clk`` counts from ``u_window.request_count[11]_reg/CLK``, 0.203 ns
ahead of sign-off's register at the slow corner and 0.086 ns at the fast corner, and
``rclk`` from a register 0.026 ns late at the slow corner.

2. Shares of the difference
---------------------------

Three options of the script separate the causes. ``FLOW_SPEF=signoff`` reads sign-off's
SPEF files, ``SPLIT_CORNERS=1`` times each corner in a session of its own, and
``CELL_LIBERTY=signoff`` reads the standard cell Liberty files named in sign-off's
session script. The largest difference of each run is given in the following table.

======= ========== =========== ======= =================== ========= =======
Order   Parasitics Liberty     Corners Largest difference  Rows over Verdict
======= ========== =========== ======= =================== ========= =======
new     flow       kit         both    -0.067 capture slow  14 of 40  FAIL
new     sign-off   kit         both    -0.067 capture slow  14 of 40  FAIL
new     flow       kit         split   -0.071 capture slow  14 of 40  FAIL
new     flow       sign-off's  both    -0.005 fast hold     0 of 40   PASS
new     flow       sign-off's  split   0.000                0 of 40   PASS
old     flow       kit         both    +0.159 func slow     22 of 40  FAIL
old     flow       sign-off's  both    +0.213 func slow     21 of 40  FAIL
======= ========== =========== ======= =================== ========= =======

The extraction has no share. The flow's scaled SPEF copies differ from sign-off's
files only in their date line. The order's share is the old order's offset, up to
0.213 ns on func and mbist setup with the same Liberty, and the new order removes it.

The rest comes from the standard cell Liberty. The flow reads the kit's
``sg13g2_stdcell`` views (revision 0.1.4), and sign-off reads the copies under
``/opt/orfs/flow/platforms/ihp-sg13g2/lib`` (revision 0.1.3), whose pin capacitances
differ. On ``frame_in[24]`` at func slow the capture clock reaches
``u_frame_north.q[24]_reg`` 0.028 ns earlier in the flow, a fraction of a picosecond on
each of about 40 tree stages. With sign-off's Liberty the new order agrees within
0.005 ns.

One session with both corners picks a single register for each clock, the one closest
to the mean at both corners, so ``clk`` counts from ``u_router.stream_time[3]_reg/CLK``
where sign-off picks another register at each corner. Their mean latencies agree within
0.002 ns, but the late latency that launches the input delay differs (4.091 against
4.067 ns at slow). With sign-off's Liberty this costs at most 0.005 ns of port slack,
and split sessions pick sign-off's registers at the slow corner.

3. Not checked
--------------

The partition level, the typical corner and an ECO round in the new order were not
run. Which standard cell revision is right was not decided. A port path that is not the
worst path to its endpoint in its path group is not counted, on either side. The
sessions leave out the ECO's placement estimate, since every loaded net is annotated
from the SPEF (the 71 unannotated drivers are dummy clock loads and unused FIFO macro
outputs). The reference rows compare the mean latency that ``at_mean_arrival``
measures, not the early or late latency that a path uses.
