==============================================
Testbench reset releases against rclk edges
==============================================

At the 111 MHz grade's 9.0 ns clock the testbench stopped ``test=reset`` on its own edge
check, so neither grade level could pass ``bench`` or any check that runs the bench.
This record gives the cause, the change to the testbench, and the runs that show it.

Cause
-----

``check_ready_rise`` counts ``rclk`` edges from the later reset release and refuses a
release within 0.25 ns of an ``rclk`` rising edge. ``release_reset`` placed a release
near a ``clk`` edge (kind 3) with ``wait_edge_offset``, which moves it on by whole
``clk`` cycles until it keeps 1.0 ns (``RCLK_CLEARANCE``) from the ``rclk`` edges. The
other kinds (``rst_n`` alone, ``rrst_n`` alone and both) released at 0.37 of a ``clk``
period after a ``clk`` edge with no such search, and the power-up releases at a fixed
4.1 and 3.3 ns. At 9.0 ns one release of ``test=reset`` fell 0.02 ns before an ``rclk``
edge. The landed testbench (``e294b89``), built by Verilator as ``signoff`` builds it:

.. code-block:: text

   [81277.0 ns] rst_n asserted for 40 cycles
   [81647.0 ns] ERROR reset: rst_n released 0.02 ns before an rclk edge, too close to count edges
   BENCH FAIL

Across the periods from 8.0 to 12.0 ns in 0.1 ns steps the landed testbench fails at
five: 8.1 ns (0.10 ns before an edge), 9.0 (0.02 before), 10.2 (0.22 after), 10.5
(``rrst_n``, 0.22 before) and 11.6 ns (0.14 after).

Change
------

Every release now goes through ``wait_edge_offset`` with its own offset, which is
unchanged: 0.37 of the period for kinds 0, 1 and 2 (both releases of kind 2), and 4.1
and 3.3 ns at power-up. The testbench prints each release's distance from the nearest
``rclk`` rising edge. No check, clearance, tolerance, timeout or case file changed, and
``check_ready_rise`` keeps its rule. The whole change is commit ``b9f03d3``, and the
testbench's SHA-256 after it is
``ae9d8b9b1b1d2f5abd6e0922a34ee7ee9115ea032ba4fae35204a70f11f0e422``.

.. code-block:: diff

   diff --git a/tb/sparse_conv_tb.sv b/tb/sparse_conv_tb.sv
   index 2dc8024..990c15b 100644
   --- a/tb/sparse_conv_tb.sv
   +++ b/tb/sparse_conv_tb.sv
   @@ -756,22 +756,28 @@ module sparse_conv_tb;
        end
      endtask
    
   +  // Every release keeps its offset from a clk edge and moves on by whole clk
   +  // cycles until it keeps RCLK_CLEARANCE from the rclk edges.
      task automatic release_reset(input int kind, input int cycles);
        repeat (cycles) @(posedge clk);
        if (kind == 3) begin
          wait_edge_offset(edge_offset);
          $display("[%0t] rrst_n released %.3f ns from a clk edge", $realtime, edge_offset);
        end else begin
   -      #(clk_period * 0.37);
   +      wait_edge_offset(clk_period * 0.37);
        end
   -    if (kind == 1 || kind == 3)
   +    if (kind == 1 || kind == 3) begin
          rrst_n = 1'b1;
   -    else
   +      show_release("rrst_n");
   +    end else begin
          rst_n = 1'b1;
   +      show_release("rst_n");
   +    end
        if (kind == 2) begin
          repeat (7) @(posedge clk);
   -      #(clk_period * 0.37);
   +      wait_edge_offset(clk_period * 0.37);
          rrst_n = 1'b1;
   +      show_release("rrst_n");
        end
        if (rst_n && rrst_n)
          check_ready_rise(kind == 0 ? "rst_n" : "rrst_n");
   @@ -783,6 +789,10 @@ module sparse_conv_tb;
        return phase < RCLK_PERIOD - phase ? phase : RCLK_PERIOD - phase;
      endfunction
    
   +  task automatic show_release(input string released);
   +    $display("[%0t] %s released %.3f ns from the nearest rclk edge", $realtime, released, rclk_distance($realtime));
   +  endtask
   +
      // Called on a clk edge. Waits until the offset from this clk edge, or from
      // the next when negative, moving on by whole cycles until that point keeps
      // clear of the rclk edges.
   @@ -1170,9 +1180,13 @@ module sparse_conv_tb;
        #2.9 trst_n = 1'b1;
        tap_watch = 1'b1;
        repeat (3) @(posedge clk);
   -    #4.1 rrst_n = 1'b1;
   +    wait_edge_offset(4.1);
   +    rrst_n = 1'b1;
   +    show_release("rrst_n");
        repeat (2) @(posedge clk);
   -    #3.3 rst_n = 1'b1;
   +    wait_edge_offset(3.3);
   +    rst_n = 1'b1;
   +    show_release("rst_n");
        load_frame();
        last_accept_clk = clk_count;
        checks_on       = 1'b1;

Runs that moved
---------------

Each of the eight runs was built as ``signoff`` builds it and run with the testbench
before and after the change, at 10.0 and 9.0 ns. With the printed release lines left
out, seven runs give the same output line for line at both periods. At 10.0 ns only
``test=reset`` moved: its release of ``rst_n`` at 89,658.7 ns lay 0.65 ns before an
``rclk`` edge, which the old check let pass, and now falls one ``clk`` cycle later, at
89,668.7 ns. Later stimulus moves by 10 ns and the run takes one more cycle, with the
same counts:

.. table:: test=reset at 10.0 ns before and after the change

   ==========================  ==============  ==============
   Figure                      ``e294b89``     ``b9f03d3``
   ==========================  ==============  ==============
   Words accepted              748             748
   Frames, abandoned           3, 2            3, 2
   Feature words checked       16,915          16,915
   Skipped as unknown          1,181           1,181
   Cycles                      53,291          53,292
   Verdict                     BENCH PASS      BENCH PASS
   ==========================  ==============  ==============

At 9.0 ns ``test=reset`` now passes with 748 words, 3 frames (2 abandoned), 16,920
feature words checked and 53,400 cycles. No recorded bench figure moved, because
``bench_cycles_per_event`` and the window figures come from ``test=workload``, whose
output is unchanged (8 at 10.0 ns, 7.99 at 9.0 ns).

Period sweep
------------

``scripts/reset_release/run.sh`` builds the testbench and runs ``test=reset`` at every
period from 8.0 to 12.0 ns in 0.1 ns steps, four at a time, in 43 s. Every run passes
and prints five releases (two at power-up and three in the run). The smallest distance
of any release from an ``rclk`` edge is 1.000 ns, at 9.1 ns, equal to the clearance.

.. code-block:: text

   PASS period 9.0 ns: 5 releases, nearest 1.950 ns from an rclk edge
   PASS period 9.1 ns: 5 releases, nearest 1.000 ns from an rclk edge
   PASS period 10.0 ns: 5 releases, nearest 1.450 ns from an rclk edge
   FIGURE reset_release_nearest_ns 1.000 at 9.1 ns
   reset_release: PASS

With ``SPOIL=1`` the script builds the testbench of ``e294b89`` and fails, as it must:
all 41 periods print no release, and the five periods above stop on the edge check.

Sign-off
--------

``signoff run --only design,bench`` with its own ``--out`` on each configuration:

.. table:: Bench at each level

   ====================  ========================  ================================
   Configuration         Bench                     Figures
   ====================  ========================  ================================
   ``quadrant``          PASS, 11 of 11 items      cycles per event 8
   ``sparse_conv``       PASS, 13 of 13 items      cycles per event 8
   ``quadrant_111``      PASS, 11 of 11 items      cycles per event 7.99
   ``sparse_conv_111``   PASS, 13 of 13 items      cycles per event 7.99
   ====================  ========================  ================================

With the grade's pending row still listed, both grade runs failed on it alone ("nothing
fails under the pending row ``*_111:bench:run/test=reset``: remove the row"), and the
row was removed. ``signoff run --only mutants`` kept the scores of release 1.1:
``quadrant`` 27 of 30 and 17 of 20 (90% and 85%), and ``sparse_conv`` 25 of 30 and 19 of
20 with the same five survivors under its ``tool:`` row. The latency script at 9.0 ns
(``DESIGN_JSON=designs/sparse_conv_111.json``) passes with the worst last write at 19
cycles over 426 uncontended events.

Not run here: coverage, mutants and gate-level simulation of the grade levels, which
need their layouts, and the grade's ``levels`` check. Their rows stay in
``signoff/pending`` until a sign-off run of the grade passes them.
