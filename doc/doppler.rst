Doppler unit
============

The Doppler unit (``uleq_doppler``) fits the two-path model of a carrier at the end of its slot and
forms the 24 complex interpolation weights of every subband. Both jobs run on one small engine: a
multiplier of an 18-bit signed operand A by a 17-bit signed operand B, an accumulator, a result stage
that shifts and limits, the sine and arccosine tables, and the reciprocal square root lookup. A step
counter decodes a fixed schedule for each job, so the engine has no stalls of its own. The arithmetic
is the one in ``specification.rst`` (Doppler unit), bit for bit.

=============================  ==========================================================================
module                         contents
=============================  ==========================================================================
``uleq_doppler``               requests, arbitration, lane clearance count, model state, clock gates
``uleq_doppler_sequencer``     step counters, schedules of both jobs, control pipeline
``uleq_doppler_datapath``      job registers, operand selection, accumulator, result stage, tables,
                               work registers, weight register
``uleq_doppler_multiplier``    radix-4 Booth rows and carry-save reduction, one register stage
``uleq_doppler_pkg``           encoding of operations, shifts, limits and destinations
=============================  ==========================================================================

Ports
-----

=======================  ===  =================================================================
port                     dir  use
=======================  ===  =================================================================
``element``,             in   subband start: ``phase == PHASE_RS1`` and ``symbol_first``;
``element_valid``             subband end: ``phase == PHASE_DATA`` and ``subband_last``
``shadow``               in   ``rs1``, ``rs2`` and ``regularization`` of the job's carrier
``model_clear``          in   clears a carrier's ``omega``, ``alpha`` and valid bit
``lag_re``, ``lag_im``,  in   the carrier's lag correlation and power, taken with its fit request
``power``
``fit_request``,         in   one-cycle request at the end of subband 13's reference symbol 2
``fit_carrier``
``interp_subband_end``   in   one pulse for each subband end that leaves the interpolation stage
``weight_write``         out  one-cycle write of ``weight`` for data symbol ``weight_symbol``
``weight_symbol``        out  data symbol 0 to 11
``weight``               out  ``{w2.im, w2.re, w1.im, w1.re}``, 2^-14
``omega``, ``alpha``     out  model state of every carrier, for the ``DOPPLER`` registers
=======================  ===  =================================================================

Engine
------

A product is decoded from the step counter, and in the next cycle its operands are selected and
registered, with operand B already recoded into nine Booth digits. The multiplier reduces the nine
rows, the sign-extension constant and the rounding bias to a sum and a carry word in the following
cycle, weighted by 2^16 when asked. The accumulator then either starts a sum from them or adds them to
the running sum, and the result stage shifts right and limits the sum. A product
whose operands are selected in cycle ``t`` has its result written at the end of cycle ``t + 3``, and a
product selected in cycle ``t + 4`` can use it. The reciprocal square root lookup registers its table
index and shift before the table, so ``T`` and ``k`` of a result written into it can be used two cycles
later, by a product selected in cycle ``t + 6``. The schedules below list the work by the slot in which
it is decoded, one cycle before it is carried out.

Every rounding is ``rnd(v, s)``. The sum's first product brings the bias ``2^(s - 1)`` into the carry-save
tree, so the result stage only shifts. The shift is a constant (0, 2, 15 or 16) or follows the last
reciprocal square root: ``31 - 2k`` for rho, ``16 - k`` for alpha and ``17 - 2k`` for the weights. The
limits are none, 16-bit saturation, the clamp to ``[-32767, 32767]`` and ``max(1, v)``.

The tables are read in two cycles. The first forms the table index from a phase (sine and cosine,
including the quadrant and ``256 - i``) or from ``c`` (arccosine, ``(c + 32832) >> 7``), and the second
reads the table. A sine or cosine is kept as a magnitude and a sign, and the sign joins the negation of
the product that uses it. Subtractions are negated products, which the Booth digits carry for free.

Phases advance by addition. The prologue forms ``omega * (0 - rs1)``, ``omega * (0 - rs2)`` and
``omega * (rs2 - rs1)`` with three products, and a step adds ``omega`` to the first two and counts the
symbol ``s``. Steps skip the reference symbols, so after each period ``s`` is the next data symbol.

Fit
---

The unit takes ``r`` and ``P`` of the carrier in the cycle of the fit request, the only cycle in which
the front end guarantees them, and the fit reads them from there. With ``P = 0`` the fit ends in its
second slot and changes nothing. Otherwise it runs these products:

=====  ==============================================  ===================================
slot   product                                         result
=====  ==============================================  ===================================
1      ``T * T``, rnd 16                               ``T2``
5, 6   ``r.re[15:0] * T2 + r.re[31:16] * T2 * 2^16``   ``c``, rnd ``31 - 2k``, clamped
7, 8   the same for ``r.im``                           ``rho.im``, rnd ``31 - 2k``, saturated
10     ``2^30 - c * c``; arccosine index of ``c``      reciprocal square root input; ``theta``
12     ``theta * LAG_TABLE[rs2 - rs1]``, rnd 16        ``omega_m``
16     ``rho.im * T'``, rnd ``16 - k'``, clamped       ``alpha_m``
17,18  ``omega_m * a + omega * b``, rnd 2              ``omega`` of the carrier
19,20  ``alpha * b + alpha_m * a``, rnd 2              ``alpha`` of the carrier, valid set
=====  ==============================================  ===================================

The filter is ``omega + rnd(omega_m - omega, 2) = rnd(3 omega + omega_m, 2)``, so ``a = 1`` and
``b = 3``. With the valid bit clear, ``a = 4`` and ``b = 0`` give ``omega_m`` itself. ``T'`` of slot 10's
input can be read from slot 16 on, and ``alpha_m`` from slot 20 on. The alpha sum therefore starts with
the old state and adds ``alpha_m`` last, and the fit still ends at slot 24.

Weights
-------

A weight job reads the carrier's ``omega``, ``alpha``, ``rs1``, ``rs2`` and ``sigma`` when it starts. Its
prologue of 18 slots forms the phases, ``R(D)`` and the determinant:

=====  ==========================================================================================
slot   work
=====  ==========================================================================================
0-2    ``omega * (-rs2)``, ``omega * (-rs1)``, ``omega * (rs2 - rs1)``, kept modulo 2^16
5, 6   steps while ``s`` is a reference symbol
6, 7   sine and cosine of ``omega D``
8      ``alpha * sin(omega D)``, rnd 15: ``R(D).im``
10-12  ``4 opl^2 - R(D).re^2 - R(D).im^2``, then ``max(1, v)`` into the reciprocal square root
14-17  tables and ``R.im`` of data symbol 0, as in every period
=====  ==========================================================================================

The reciprocal square root input of slot 12 is read by period 0's ``T * T`` in its slot 0, the first
slot that the lookup allows. Periods 0 to 12 follow, 18 slots each. Period ``n`` finishes the weights
of data symbol ``n - 1``, sums the numerators of symbol ``n`` and prepares symbol ``n + 1``:

=====  ==========================================================================================
slot   work
=====  ==========================================================================================
0-3    ``rnd(N, 15) * T2``, rnd ``17 - 2k``, saturated, for ``w1.re``, ``w1.im``, ``w2.re``, ``w2.im``
       of symbol ``n - 1`` (period 0 forms ``T2 = rnd(T * T, 16)`` in slot 0 instead)
0-2    one step, then steps while ``s`` is a reference symbol
4-9    ``N1 = 2 opl R1 - R2 R(D)``, three products per part, rnd 15
10-15  ``N2 = 2 opl R2 - R1 conj(R(D))``, three products per part, rnd 15
14-17  sine of both phases, then cosine of both into ``R1.re`` and ``R2.re``
16,17  ``alpha * sin``, rnd 15, into ``R1.im`` and ``R2.im``
=====  ==========================================================================================

The fourth weight part reaches the result stage in slot 7, and ``weight_write`` follows one cycle later.
Period 12 only finishes symbol 11 and ends the job at its slot 7. ``R1.re``, ``R2.re``, ``R1.im`` and
``R2.im`` are overwritten only after their last use in the period, and the rounded numerators only after
the next period's weight products have read them.

Timing
------

The figures below were measured with the unit testbench (``build/doppler``). A request or subband
start is counted from the clock edge that samples it, and a weight write from the edge at which the lane
samples it.

=========================================================  ============  ========
item                                                       cycles        deadline
=========================================================  ============  ========
fit, request to ``omega`` and ``alpha`` written            26
fit with ``P = 0``, request to end                         3
weights, subband start to first write                      46
weights, between writes                                    18
weights, subband start to the twelfth write                244           312
weights behind a fit that started first                    at most 270   312
fit behind a weight job that started first                 at most 270   1,872
=========================================================  ============  ========

Arbitration
-----------

The engine runs one job at a time. A fit request and a subband start each leave a pending job, one of
each kind. When the engine is free a pending fit starts first, so that a weight job of the same carrier
that waits behind it uses the new state, as the specification's order of events requires. Neither job
is preempted by the other, and the two worst cases in the table above stay well inside both deadlines.

In conforming traffic the two jobs never meet. A fit request comes after reference symbol 2 of
subband 13, at least 312 cycles after that subband's own weight job started, which has ended by then.
The next subband start comes at least 1,872 data elements after the request, when the fit has long
ended. They meet only around a subband ended early. An assertion checks that a fit still waiting or
running at a subband start follows fewer than 1,872 data elements, and another that the twelfth weight
write comes within 312 cycles of its subband start.

The fit request trails the last element of reference symbol 2 by the front end's latency. If that
element ends subband 13 early, the next subband start can come before the request. The unit therefore
notes that element on the element bus and holds every weight job until the request has arrived, so the
fit still goes first. In conforming traffic the hold never acts.

A subband start abandons a weight job that runs or would start in the same cycle, and leaves a new one
pending. The abandoned subband has then ended before any of its data, since a job needs 244 of the at
least 312 cycles of the reference phase.

A ``model_clear`` of the fit's carrier drops the fit when it comes between the last element of
subband 13's reference symbol 2 and the request, in the request's own cycle, or while the fit waits. One
during the fit keeps the fit from writing. The state therefore ends cleared as if the fit had come first,
and the carrier's new slot starts from ``omega = alpha = 0``.

Lane clearance
--------------

The lane holds one set of weights, so a new set is written only once the previous subband's data has
left the interpolation stage. The unit counts subband ends on the element bus up and
``interp_subband_end`` pulses down. When the last part of a symbol's weights reaches the result stage
while the count is not zero, the engine stops there, with its clock gated, until the count reaches
zero. The first write comes 46 cycles after the subband start, so a lane that reports the previous
subband's end within that time costs nothing. The 312-cycle deadline holds as long as the report comes
within 111 cycles of the subband start.

Clock gating and reset
----------------------

The engine (sequencer and datapath) runs on its own gated clock, enabled during reset, in the cycle a
job starts, and while a job runs and is not waiting for the lane. The model state of the eight carriers
has a second gated clock, enabled by reset, ``model_clear`` and its own writes, and the fit's copy of
``r`` and ``P`` a third, enabled by the fit request. Requests, the clearance count and ``weight_write``
stay on ``clk``. A core reset clears the requests, the running job and the model state. Datapath
registers have no reset: every job loads what it reads before it reads it.

Ranges
------

The weight shift ``17 - 2k`` is positive for every state that a fit can leave. ``alpha`` stays within
``[-32767, 32767]``, so ``|R(D)|^2`` is at most ``2^30 - 22,524``, the largest ``sin^2 + cos^2`` of the
table, and the determinant is at least 22,524, which gives ``k <= 8``. The rounded numerators
``rnd(N, 15)`` stay below 2^17 in magnitude and are held in 18 bits. Simulation assertions check both,
and that every unlimited result fits its register.
