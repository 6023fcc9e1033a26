Register names through synthesis (rtl check on the synthesized netlist)
========================================================================

The ``rtl`` check of sign-off compares the netlist with the RTL register by register, and
pairs registers by name before it proves their next states. Run on the synthesized netlist
of the main build alone (same RTL as c702c10), it failed on 2859 of 11227 registers and 288
of 904 macro inputs. We took each unpaired group through a verbose Yosys run of the same
script and fixed the two passes that lost the names. Each check below ran with ``signoff run
... --only rtl -j 3`` on a copy of the configuration whose ``[files]`` holds ``1_synth.v``
and ``1_synth.odb``, so the netlist has no scan and no buffers.

Cause
-----

The RTL keeps many small register arrays (the Horner accumulators ``acc``, ``sum`` and
``carry``, the sweep descriptors, ``power`` and ``previous`` of the basis, the delay line
``x_delay``). The frontend reads each array as a memory. Read at fixed indices, its ports
were merged by ``memory_share`` and its words widened by ``opt_mem_widen`` (by 2 to 8), and
``memory_map`` then named the flops after the widened words::

    Widening base width of memory u_table_builder.g_tap[0].u_mac.acc in module fedaia_dpd by factor 2.
    only in the final netlist: u_table_builder.g_tap[0].u_mac.acc[0][21]
    only in the RTL: u_table_builder.g_tap[0].u_mac.acc[1][0]

``memory_dff`` had also merged the address and data flops of some arrays (``me_m``,
``me_e``, ``set_state``, ``g_hold_i``) into their read ports, and ``memory_map`` pulled them
out again under private names (``$rdreg``), which left the four anonymous flops ``_196753_``
to ``_196756_``.

Everything else on the lists followed from these arrays. The state machines
(``u_capture.mode``, ``u_sweep.writer``, ``u_solver.sub`` and ``prog``), ``u_sweep.shift``,
``fix_row`` and ``lane_index``, and the carry-save rows ``upper_carry`` and ``carry_12`` of
``dpd_scale12`` (whose weight comes from ``power`` and ``previous``) kept their names, but
their next states read renamed words and could not be proved. The FSM recoding is followed
by the check once its inputs pair: all four machines stay one-hot and pass. The copies of
the Booth digits in ``dpd_horner_mac`` (``one``, ``two``, ``negative``), the sign bits of
the ``dpd_cmul`` rows and ``shift_0`` of the lanes are merged by ``opt_merge`` into one flop
each, and the check pairs those merges as well.

Five RTL registers in two groups remained after the arrays were fixed (run 83fc33b). Bit 21
of ``u_rsqrt.mantissa`` (``rsqrt_mantissa[21]`` in the solver) is written as 1 in every
branch and has no reset. ``opt_dff`` in the coarse ``opt`` after ``share`` turns the
synchronous set into a reset value and then folds the bit into a constant, because its
power-up value is undefined::

    Setting constant 1-bit at position 21 on $auto$ff.cc:337:slice$68308 ($sdff) from module fedaia_dpd.

The RTL register starts free in the check, so ``me_m[0][21]`` and ``me_m[1][21]`` differed.
``save_sum_i[1:0]`` and ``save_sum_q[1:0]`` of the actuator are dead: the carry rows are
zero in their two low bits, so no carry leaves bit 1 of the low add, and after ``techmap``
the fine ``opt`` removes the gates and flops that only fed the unused sum bits. The check
still lists them without a partner, but nothing differs through them.

Fix
---

``flow/synth.tcl`` runs ``memory_collect`` and ``memory_map`` ahead of the coarse script, so
every array becomes flops named ``word[bit]`` as in the RTL. Every flop is named after its
bit (``splitnets``, ``rename -wire t:*DFF*``) just ahead of ``dfflibmap``, as the check
advises. The mantissa wire gets a zero init value before synthesis, so that ``opt_dff``
keeps the flop, and the init values are removed again before ``dfflibmap``. No RTL was
changed and no ``[[retimed]]`` entry was needed, because synthesis moves no register.

Results
-------

The check on the netlist of 8f6fb89::

    PASS  rtl          7 of 7 items passed, 1580 s
            note: not a full proof: 3 of 35417 compare points rest on 20000 random cycles (u_apb.bus_addr[11], u_apb.hold_addr[11], u_learning.u_solver.me_index[0][0])

=============================  ===============  ===============  ===============
figure                         before           83fc33b          8f6fb89
=============================  ===============  ===============  ===============
registers differing            2859 of 11227    2 of 11697       0 of 11698
macro inputs differing         288 of 904       0 of 904         0 of 904
RTL registers unpaired         484              5                4
netlist registers unpaired     330              0                0
anonymous flops                4                0                0
check time                     1204 s           1124 s           1580 s
synthesized cells              106,434          106,014          105,847
area (um2)                     19,141.9         19,127.7         19,109.1
flops                          11,259           11,253           11,254
clk worst slack, unplaced      +231.5 ps        +214.6 ps        +228.2 ps
=============================  ===============  ===============  ===============

Cells, area and flops are from the synthesis statistics. The slack is from OpenSTA on the
synthesized netlist with ``constraints/func.sdc`` at SS, with no wires and no repair, so
only a gross change would show. The logic changed slightly and not only the names: mapped
early, the arrays skip the memory passes, the four ``$rdreg`` flops and bit 5 of both
``u_solver.land`` entries are gone, and ABC sees a different structure. Synthesis took 5 min
10 s against 4 min 23 s.

Open
----

- Three compare points of 8f6fb89 are not proved and rest on the check's 64 random runs of
  20,000 cycles: ``u_apb.bus_addr[11]``, ``u_apb.hold_addr[11]`` and
  ``u_solver.me_index[0][0]``.
- The four dead ``save_sum`` bits are still listed as RTL registers without a partner.
- The mantissa flop is held by a setting for one named wire. A reset on the mantissa, or
  dropping its constant bit, would remove the need for it, but the RTL is frozen.
- Not run here: place and route with the new netlist, the ``equiv`` check, and the scan
  checks, which use the netlist after the swap to scan flops.
