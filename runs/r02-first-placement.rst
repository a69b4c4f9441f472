r02: first placement
====================

The RTL of r01 went through ``make place``: floorplan (outline for 52% utilization, macros in the plan's bands,
scan-flop swap), power grid, timing-driven global placement, ``repair_design`` and detailed placement, timed at
SS with OCV, uncertainty and ideal clocks.

.. code-block:: text

   place: cells 63265
   place: cell_area_um2 9607.3
   place: utilization_pct 51.43
   place: wns_ps -30.5
   place: tns_ps -83.6

Four endpoints failed, all on one path shape:

.. code-block:: text

   u_input.op_rptr$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)     66.5
   place9951/Y (BUFx6f_ASAP7_75t_R) ... place9943/Y        371.7
   _067918_ ... _069201_ (10 levels)                       424.5
   gen_bank[7].u_bank.read_payload[9]/D                     909.1  slack -30.5

The posting input's operation-buffer read pointer fanned out through four buffers to every bank queue's issue
select, and bank 7 sits at the east end of the middle band. The front end was still being finished when this
run was made; r03 is the same flow on its finished version.
Scan flops raised the cell
area from 7,674 to 9,607 um2, so the outline came out at 264 by 176 um instead of the plan's 245 by 163.
