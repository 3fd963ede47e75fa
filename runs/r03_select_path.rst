r03: memory test select path
============================

Review S6 asks for the memory test select to be timed against its settle
time, since the sign-off modes hold it constant. The flow's constraints gave
every path from ``u_mbist.mem_test_select`` 8 cycles. Reading those paths on
the placed database of r02 showed that the relaxation also covered the BIST
controller's own use of the select, which has no settle time:

.. code-block:: text

   Startpoint: u_mbist.mem_test_select$_SDFFE_PP0P_
   Endpoint: u_mbist.settle_count[2]$_SDFFE_PP0P_
    0.0  992.9 v u_mbist.settle_count[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)
        880.1   data required time
       -112.8   slack (VIOLATED)

The select net has about 1,600 loads along the strip, so the controller saw
it late. Two changes followed. The multicycle now ends only at the macros'
inputs and the wrappers' clock gates, and the controller decides from a copy
of the select (``select_copy``), which is timed in one cycle. The relaxed path
to the macros arrives 1.37 ns after the edge, 6.08 ns inside its 8 cycles,
which also shows that the settle counter is needed.

.. list-table::
   :header-rows: 1

   * - path
     - r02
     - r03
   * - select to settle counter, setup
     - -112.8 ps, hidden by the multicycle
     - met, single cycle
   * - select to the far macro, setup (8 cycles)
     - +6,083.9 ps
     - +6,083.9 ps
   * - placed WNS func / mbist
     - +99.3 ps
     - +95.7 ps

Not checked: clocks are still ideal and hold is not repaired.
