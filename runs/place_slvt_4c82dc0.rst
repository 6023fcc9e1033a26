Placement of 4c82dc0 with SLVT cells allowed
============================================

The RTL of commit 4c82dc0 (the same as a93b8af) went through ``make place`` with
``ASAP7_USE_VT = LVT RVT SLVT`` on make's command line, at 8 threads. Nothing else changed:
same die, macros, pins, scan stitching and repair scripts. The run was meant to show how
much of the -194 ps of run place_a93b8af came from the cell library rather than the RTL.

.. image:: place_slvt_4c82dc0.png

.. code-block:: text

   final |  1 |  54 |  39 |  1 |  27 |  +0.0% |  -3.989 |  -25004.0 |  -17.1 |  5 | u_learning.u_sweep.lag\[0\]$_SDFFE_PP0P_/D
   timing: slow setup worst slack -3.1 ps at u_learning.u_basis.basis[2][10]$_DFF_P_/D
   timing: slow hold worst slack 12.7 ps at u_actuator.x_0[12]$_DFF_P_/D
   timing: fast hold worst slack -9.3 ps at u_learning.u_cap_ref.u_macro/wd_in[5]
   timing: slow setup worst slack of fb_clk 598.4 ps
   timing: slow setup worst slack of pclk 4152.6 ps
   Design area 20588 um^2 53% utilization.

===========================  ===============  ===================
figure                       place_a93b8af    place_slvt_4c82dc0
===========================  ===============  ===================
worst setup slack (ps)       -194.1           -3.1
total negative slack (ns)    -39.5            -0.0086
failing endpoints            620              5
synthesized cells            101,372          101,377
SLVT cells after placement   0                6,374 (6.5%)
LVT cells after placement    not counted      19,044 (19.4%)
===========================  ===============  ===================

Cause. ABC maps with SLVT where its delay model asks for it, and the repair steps then
resize a few cells more. Synthesis put 12% of its cells in SLVT and placement left 6.5%,
far below the 28% that the specification allows, so the setting stays in
``flow/config.mk``.

Open after this run. The clk domain still holds 12,630 scan flops against 14 chains of
800. Hold at the fast corner is -9.3 ps at a capture RAM input before the clock tree,
which the tree step's hold repair has to fix. Not checked: clock trees, routing.
