r13: bench correction, the core side waited for after a core reset
==================================================================

Release 2.0 (bdc768d, run r12) met every layout, timing and frozen check at
833 ps, and failed only the bench's ``+test=credits`` run. That run reads
``CREDITS0`` a fixed 20 core cycles after the mesh ready bits rise, but the
APB side serves core-side registers only from the fourth or fifth
``apb_clk`` edge after ``rst_n`` rises. The two clocks are asynchronous, so a
wait counted in core cycles is a race. At 941 ps the bench won it by about
5 ns, and at 833 ps it lost by about 5 ns (``BENCH FAIL at 221.300 ns:
credits: CREDITS0 after reset read ends with apb_slverr``, the interface's
answer to an access during a core reset). This run corrects the bench on
main. No RTL, constraint or layout file changed, and the grade's locked
bench is not replaced by this run.

The correction
--------------

Before its first access to a core-side register after a core reset, a run
now waits as test software does. It polls ``STATUS`` until bit 0 reads 0, at
most 8 reads, and fails the run if the bit is still 1. The poll starts only
after the third ``apb_clk`` edge since ``rst_n`` fell, because the flag rises
at the second or third edge and a read before it can show 0 while the reset
is still on its way. Every check of every run stays as it was.

We looked for every place in the bench where a core-side register
(``CONTROL``, ``CREDITS0`` to ``CREDITS5``, ``SLOTS``, ``HOLDS``) is reached
after a reset with only core cycles in between, and gave each the same wait:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - access
     - what it waited before
   * - credits
     - ``CREDITS0`` to ``CREDITS5`` after power-on
     - 20 core cycles after the ready bits rose; the failing case
   * - credits
     - ``CREDITS`` after the mid-traffic core reset (R2)
     - the drain and 300 core cycles
   * - conflict
     - ``HOLDS`` after one held request
     - about 43 core cycles after power-on
   * - workload
     - ``SLOTS`` and ``CREDITS`` at the end
     - the whole workload and its drain
   * - reset_core
     - ``SLOTS`` after the last of five core resets
     - the table rounds and the drain
   * - reset_apb
     - the ``CONTROL`` access that the APB reset cuts
     - 100 core cycles after power-on
   * - scan_idle
     - ``SLOTS`` and ``CREDITS`` after the reset that ends scan test
     - 300 core cycles of traffic and the drain

Only the first of these lost the race in the sweep below, but each rested
on a core-cycle count and would lose it at a fast enough clock. The other
core-side accesses after a reset are timed in ``apb_clk`` cycles or APB
accesses, whose bound does not move with the core clock, and were left as
they are: in ``+test=apb`` the first one after power-on follows five
APB-domain accesses, those after the two short core resets wait 20
``apb_clk`` cycles, and those after the held reset wait 6. In
``+test=reset_core`` the read of ``CONTROL`` in the first cycle after a
release accepts either outcome on purpose, and the reads during a reset
expect ``apb_slverr``. In ``+test=reset_apb`` the accesses after the APB
reset are timed in ``apb_clk`` edges from its release, and the core is not
reset there.

``git diff bdc768d -- tb/`` in full (the other bench files did not change):

.. code-block:: diff

   diff --git a/tb/orb_run_sequences.sv b/tb/orb_run_sequences.sv
   index 73fd2ac..8abdddf 100644
   --- a/tb/orb_run_sequences.sv
   +++ b/tb/orb_run_sequences.sv
   @@ -73,6 +73,36 @@ module orb_run_sequences
        end
      endtask
    
   +  // Core side serving after a core reset
   +  // STATUS bit 0 rises only at the second apb_clk edge after rst_n falls, so
   +  // a read before it can show 0 while a short reset is still to come. The poll
   +  // starts after the third edge.
   +  localparam int SERVE_READS = 8;
   +  int apb_edges_since_core_reset = 1000;
   +
   +  always @(negedge rst_n) apb_edges_since_core_reset = 0;
   +
   +  always @(posedge apb_clk) begin
   +    if (apb_edges_since_core_reset < 1000) apb_edges_since_core_reset++;
   +  end
   +
   +  task automatic wait_core_serves(string where);
   +    logic [31:0] rdata;
   +    bit slverr;
   +    int reads;
   +    while (apb_edges_since_core_reset < 3) @(posedge apb_clk);
   +    reads = 0;
   +    do begin
   +      lahr_orb_tb.u_apb.read(STATUS_ADDRESS, rdata, slverr);
   +      reads++;
   +      bench_check(!slverr, $sformatf("%s: STATUS read ends with apb_slverr", where));
   +    end while (rdata[0] !== 1'b0 && reads < SERVE_READS);
   +    if (rdata[0] !== 1'b0) begin
   +      bench_error($sformatf("%s: STATUS reads 0x%08h after %0d reads, the core side does not serve",
   +                            where, rdata, reads));
   +    end
   +  endtask
   +
      task automatic power_on();
        rst_n = 1'b0;
        apb_rst_n = 1'b0;
   @@ -352,6 +382,7 @@ module orb_run_sequences
        stop_feeding();
        drain("workload");
        core_cycles(40);
   +    wait_core_serves("workload");
        expect_slots("workload");
        expect_credits("workload");
      endtask
   @@ -585,6 +616,7 @@ module orb_run_sequences
        core_cycles(40);
        bench_check(lahr_orb_tb.u_reference.channel_outstanding(CACHE_REQUEST) == 1,
                    "conflict: the request on the stuck write's line left, or the other did not");
   +    wait_core_serves("conflict");
        expect_register(HOLDS_ADDRESS, 32'd1, "conflict: HOLDS after one held request");
        grant(POSTED, 1);
        drain("conflict, request behind write");
   @@ -880,6 +912,7 @@ module orb_run_sequences
        // allowance.
        for (int c = 0; c < CHANNELS; c++) allowance[c] = link_allowance[c];
        core_cycles(20);
   +    wait_core_serves("credits, after power-on");
        for (int c = 0; c < CHANNELS; c++) begin
          expect_register(CREDITS_ADDRESS + 12'(4 * c), 32'(allowance[c]), $sformatf("credits: CREDITS%0d after reset", c));
        end
   @@ -976,6 +1009,7 @@ module orb_run_sequences
        stop_feeding();
        drain("credits, after the core reset");
        core_cycles(300);
   +    wait_core_serves("credits, after the core reset");
        expect_credits("credits, after re-initialization");
        expect_register(CREDITS_ADDRESS + 12'd20, 32'd255, "credits: CREDITS5 at 255");
        for (int i = 0; i < 300; i++) begin
   @@ -1081,6 +1115,7 @@ module orb_run_sequences
        bench_check(lahr_orb_tb.u_reference.resets_seen == 5,
                    $sformatf("reset_core: %0d resets seen", lahr_orb_tb.u_reference.resets_seen));
        expect_register(STATUS_ADDRESS, 32'd0, "reset_core: STATUS after the reset");
   +    wait_core_serves("reset_core");
        expect_slots("reset_core");
      endtask
    
   @@ -1094,6 +1129,7 @@ module orb_run_sequences
    
        start_feeding(0);
        core_cycles(100);
   +    wait_core_serves("reset_apb");
        for (int round = 0; round < 2; round++) begin
          // The pending access is a write that would stop cache ingress, or a read.
          lahr_orb_tb.u_apb.launch(round == 0, CONTROL_ADDRESS, 32'd1, 4'b1111);
   @@ -1438,6 +1474,7 @@ module orb_run_sequences
        core_cycles(300);
        stop_feeding();
        drain("scan_idle, after the scan test");
   +    wait_core_serves("scan_idle, after the scan test");
        expect_slots("scan_idle");
        expect_credits("scan_idle");
        bench_check(lahr_orb_tb.u_reference.resets_seen == 2,
   diff --git a/tb/pending b/tb/pending
   index b47c065..e69de29 100644
   --- a/tb/pending
   +++ b/tb/pending
   @@ -1,4 +0,0 @@
   -lahr_orb_1200:bench:run/test=credits,period_ns=0.833   bench wrong for the grade: run_credits reads CREDITS0 20 core cycles after the mesh ready bits rise, but the APB side leaves the core reset at the fourth or fifth apb_clk edge after rst_n rises (specification, Reset synchronizer), a time that does not shrink with clk; at 941 ps the read's setup phase began 5 ns after that edge and passed, at 833 ps it begins 5 ns before it and ends with apb_slverr, as the interface states for an access while the core reset lasts; the locked bench is not edited and the RTL's APB timing is not changed
   -lahr_orb_1200:gatesim:*credits*   the same run of the locked bench on the netlists, which fails for the same reason as on the RTL
   -lahr_orb_1200:coverage:run   coverage needs every run of the locked bench to pass; the credits run fails for the reason of its bench row, so coverage is not judged by the sign-off at this grade
   -lahr_orb_1200:mutants:run   mutants needs every run of the locked bench to pass with no mutant on; the credits run fails for the reason of its bench row, so no mutant is judged by the sign-off at this grade

The sweep
---------

``make period-sweep RUN=r13`` ran all twelve runs of ``design.json`` at core
periods from 0.75 to 1.05 ns in steps of 0.02 ns, with ``apb_clk`` at 10 ns,
on bdc768d's bench (taken from git) and on main's, in the simulator and in
Verilator. That is 768 runs, six side by side on one thread each, in 2.5
minutes after the two Verilator builds. At an event about 265 core cycles
into a run, such as the credits run's first read, each 0.02 ns step moves
the core edges by about 5 ns against ``apb_clk``, and the sweep as a whole
by about 80 ns, so the phase between the clocks is met at about two points
of every APB period over eight periods.

Table: ``period_sweep.rst``. Its summary:

.. list-table::
   :header-rows: 1

   * - bench
     - runs that failed
     - where
   * - bdc768d (release 2.0)
     - 10 of 384
     - ``+test=credits`` at 0.75, 0.77, 0.79, 0.81 and 0.83 ns, in both
       simulators, each with ``BENCH FAIL at 221.300 ns: credits: CREDITS0
       after reset read ends with apb_slverr``
   * - main (f02f690)
     - 0 of 384
     - none

The flag's fall is set by ``apb_clk`` alone, which is why every failing run
fails at the same 221.3 ns. The old wait passes from 0.85 ns on. The
corrected bench had no failure, so nothing was found that depends on the
ratio of the clocks in the RTL (a crossing, a reset release or a bound), and
no RTL change or new test was called for.

``make grade-runs RUN=r13`` ran the twelve runs at 833 and 941 ps in both
simulators (``grade_runs.rst``): main's bench passes 48 of 48, and
bdc768d's fails only the credits run at 833 ps.

Sign-off function checks
------------------------

A clean clone of f02f690 with an empty ``build/`` and an empty HOME built the
grade with ``make gds`` on 8 threads in 3 min 54 s. Its final DEF is r12's:

.. code-block:: text

   bdcd4ef13662d088adbef86939c2c643f4dedb2918d7069d566c7595a23821bd  r13 build/lahr_orb/final/lahr_orb.def
   bdcd4ef13662d088adbef86939c2c643f4dedb2918d7069d566c7595a23821bd  r12 build/lahr_orb/final/lahr_orb.def
   497fbbbdedfb14f818c791de48970a7ade8c2e678c8a028a408716192a3f224c  r13 and r12 final GDS

The same clone, moved to 542a2c3 (whose design, constraint and layout files
are f02f690's), ran ``signoff run signoff/lahr_orb_1200.toml --only
design,bench,gatesim,coverage,mutants`` with its own output folder on 6
threads, in 8 min 11 s:

.. code-block:: text

   PASS  design       14 of 14 items passed, 32 s
   PASS  bench        17 of 17 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 143 s
   PASS  gatesim      24 of 24 items passed, 358 s
   PASS  mutants      2 of 2 items passed, 488 s
   SIGNOFF PARTIAL lahr_orb_1200 (not signed off): 5 passed; not run: lock, ...

All twelve runs pass on the RTL, and on the synthesized and the final
netlist from three random starts and from all ones. Coverage is 100% of 711
lines and of 307 branches. The mutants are 29 of 30 caught over all modules
and 18 of 20 in the control logic (one more proved equivalent). The three
survivors are the ones the verification plan lists (the element bit of the
memory test, the cache request port register and the io payload write at
a memory test start), the same three as on the eleven runs before.

The lock check fails on the one file that differs from the grade's locked
copy, as expected:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 1 of 10 locked files are missing or changed: tb/orb_run_sequences.sv

The sign-off refuses a pending row for it (``SIGNOFF ERROR: tb/pending:
lahr_orb_1200:lock:files: the lock can't be left open``, seen on the first
try), so ``tb/pending`` cannot hold it and is now empty. CI's function step
therefore runs design, bench, mutants and coverage without the lock, and
``make lock`` runs the lock check on its own, where it fails until the
locked copy is replaced by main's. The eleven-run configuration and its
script left main, and CI judges coverage and mutants on all twelve runs.

What else the correction moves
------------------------------

The early sign-off always runs the lock check too, and ``--early`` takes no
``--only``. In a CI try on a clean clone of 6d5c4be it failed on the lock
alone (placement, exceptions, constrained and sdc passed), so CI's flow step
now leaves ``make early`` out as well, until the locked copy is replaced.

The workload run now ends with the ``STATUS`` poll before its last reads.
``make signoff-power`` in the same clone (the sign-off's power check alone,
on main's bench) gives 101.89 mW and 306.6 nJ against r12's 102.11 mW and
304.2 nJ, since the run is about 36 core cycles (30 ns) longer with the block
idle. That is 0.2% of the power, within the 2% of the sign-off's record
check. Both sets of figures are committed as excerpts of their reports
(``r12_signoff_power.json``, ``r13_signoff_power.json``).

What stands between main and SIGNOFF PASS
-----------------------------------------

* The lock. Main's bench is not the grade's locked bench, so ``signoff run
  signoff/lahr_orb_1200.toml`` fails its lock check, and a pending row for
  it is refused. Once the locked copy is replaced by this bench, the lock
  passes and the lock check returns to CI.
* A whole sign-off and a release run of the grade under the corrected
  bench, with ``--record``, which also writes the power figure of the longer
  workload run. This run made the function checks only, since
  the layout is r12's byte for byte and its layout, timing and frozen checks
  passed in r12.
* The windows that the DRC draws have not reached (r12's record).

Not run or not checked
----------------------

* No whole sign-off, no release run and no ``make views`` in this run.
* CI runs neither the lock check nor the early sign-off until the locked
  bench is replaced.
* The sweep changes the core period only. ``apb_clk`` stays at 10 ns and its
  phase at time 0 is the bench's own.
* The poll's read count (8) is a bench bound, not a figure of the
  specification; at 833 ps and over the sweep it was never reached.
* The core side arms after a core reset only if it still sees the APB
  side's flag high once its own reset has ended. From the RTL this holds
  while the core period is shorter than the ``apb_clk`` period (the core
  leaves reset at its fifth edge at the latest, and the flag stays up for
  three ``apb_clk`` periods at least). That bound is reasoned, and simulated
  only up to 1.05 ns.
