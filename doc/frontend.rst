Reference front end and whitening unit
======================================

The reference front end (``uleq_reference_frontend``) turns the reference elements of a subband into
channel estimates, residual covariances and lag sums without stalls, at one element per cycle or, with
``LANE_CYCLES = 2``, one every two cycles. The whitening unit (``uleq_whitening``) turns each pair's
updated covariance into its whitening factor, one pair ahead of the lane. Both follow
``specification.rst`` bit for bit.

==============================  ======================================================================
module                          contents
==============================  ======================================================================
``uleq_reference_frontend``     descrambling, smoothing, residuals, pair sums, covariance filter, lag
                                and power sums, clock gate
``uleq_pilot_generator``        Gold generator state of every carrier and reference symbol
``uleq_whitening``              factor engine, next-pair read, factor registers, clock gate
``uleq_rsqrt_lookup``           normalization and table of the reciprocal square root
``uleq_product_pair``           ``a0 * b0 +/- a1 * b1`` in carry-save form, radix-4 Booth on ``b``, sign
                                chosen by an input
``uleq_carry_save_tree``        rows of full adders that reduce a set of addends to two words
``uleq_estimate_buffer``        four SRAMs: RS1 and RS2 of buffers A and B
``uleq_covariance_store``       five SRAMs of the running covariance
``uleq_sram_256x64``            macro, request select, output register, single-access assertion
==============================  ======================================================================

Front-end pipeline
------------------

An element on the element bus in cycle ``T`` is in stage ``n`` in cycle ``T + n``. A reference element
completes the estimate of the subcarrier before it, so the work from stage 3 on belongs to that
subcarrier, which we call the element's event. The last element of a reference symbol also completes its
own subcarrier, with ``z[K] = z[K-1]``. That second event follows one cycle later and takes the slot of
the next element, which is always the first of a symbol and has no event of its own. An event therefore
never waits, and events stay in stream order.

=====  ==========================================================================================
stage  work
=====  ==========================================================================================
0      pilot bits of the element from its carrier's generator, which steps twice in the next cycle
1      descrambling ``z = sat(rnd(y * conj(q), 1))`` for both antennas
2      smoothing window of ``z[k-2]``, ``z[k-1]`` and ``z[k]``; ``h[k-1]`` and the pair index
3      estimate write of ``h``; in RS2 the read-back of ``h1`` at the same subcarrier
4      residual ``e = sat(z - h)``
5      four product pairs of the residuals, in carry-save form; covariance store reads
6      pair sums, one 38-bit sum and carry-propagate add per component
7      ``C = sat(rnd(A, 18))``, or 17 for pair 136
8      filter against the word read in stage 5; covariance write and pair 0 hand-off
=====  ==========================================================================================

The lag sums run beside stages 5 to 8. The RS1 word read in stage 3 arrives in stage 5, where ``h1 + h2``
is formed, and both estimates are registered beside the front end. Stage 6 forms the products
``h2 * conj(h1)`` and the squares ``|h1 + h2|^2`` in carry-save form. Stage 7 rounds the three terms, with
the power taken as ``sum |h1 + h2|^2 - 2 Re(sum h2 * conj(h1))``, so it needs four squares instead of
eight. Stage 8 adds them into the carrier's saturating sums, and ``fit_request`` is high in stage 9 of the
last event of subband 13's reference symbol 2. The addition works on a copy of the current carrier's
sums, so that the carrier select stays out of the one-cycle loop. The first event of a symbol starts
from the carrier's registers, read a stage earlier; the previous event of that carrier is at least a
reference symbol away.

A slot start clears its carrier's lag sums at the end of its stage 9 (10 at half rate). That is after
the previous subband's last accumulation, so the sums are still in place in the cycle of ``fit_request``.
The Doppler unit takes them in that cycle.

Half rate
~~~~~~~~~

At ``LANE_CYCLES = 2`` the input stage passes at most one element every two cycles, and the front end
shares each product pair over the two cycles of an event. It has five pairs (10 Booth multipliers)
instead of ten.

Events must then be two cycles apart, so the second event of a symbol's last element moves one cycle
later, into the slot two cycles after that element. The slot belongs to the next element, which is the
first of a symbol and has no event, and the smoothing window only moves at its end. The residual, the
event registers and the read-back ``h1`` therefore hold for both cycles of every event. An assertion
checks that the moved event never meets an element with an event of its own.

===================  =================  ===================  ===================
pair                 ``b``              first cycle          second cycle
===================  =================  ===================  ===================
residual, antenna 0  ``e0``             ``|e0|^2``           ``Re(e1 conj(e0))``
residual, antenna 1  ``e1`` (im, re)    ``|e1|^2``           ``Im(e1 conj(e0))``
lag, antenna ``a``   ``h1`` of ``a``    ``Re(h2 conj(h1))``  ``Im(h2 conj(h1))``
lag power            ``h1 + h2``        antenna 0            antenna 1
===================  =================  ===================  ===================

The terms are ordered so that every pair keeps its ``b`` operands and only ``a`` and the sign change,
which keeps the Booth recoding away from any select. The residual pairs select ``a`` with a flop of its
own, kept apart from the register enables and their fanout. The lag pairs need no select on their inputs.
The last ``h2`` tap takes its parts swapped for the second cycle, when the pair subtracts its second
product, and antenna 1's power sums move into antenna 0's register.

The products of the first cycle are registered and held while those of the second are formed, and both
go on together one cycle later than at full rate. Residual products are registered in stages 5 and 6,
and the pair sums, ``C`` and the filter follow in stages 7, 8 and 9. The lag products take stages 6 and
7, the rounding 8, the accumulation 9, and ``fit_request`` is high in stage 10.

Covariance store use
--------------------

Reference symbol 1 leaves each pair's four partial sums (4 x 38 bits) for RS2 to continue. They are kept
in spare words of the covariance store, three words per pair at indices 1096 to 1125 (bank 4, addresses 72
to 101), which the running covariance never uses. This keeps 1,520 flops out of the front end.

=========================================  ===================  ===================================
access                                     event                stage
=========================================  ===================  ===================================
partial sums write, three words            RS1 pair end         6, 7 and 8 (7, 8 and 9 at half rate)
partial sums read of pair 0, three words   RS1 last pair,       5
                                           subcarriers 4 to 6
partial sums read of pair p + 1            RS2 pair p,          5
                                           subcarriers 4 to 6
running covariance read                    RS2 pair end         5 (skipped in a first slot)
running covariance write                   RS2 pair end         8 (9 at half rate)
=========================================  ===================  ===================================

The front end never makes two accesses in one cycle: pair ends are at least 12 events apart, and a pair's
subcarriers 4 to 6 come at least five events after the previous pair end. At half rate five events take
ten cycles, more than the one stage that the writes move. The whitening unit reads one word in the cycle
after a pair start, 17 cycles after the pair's first data element was on the bus. By then the front end's
last access for the subband is at least 9 cycles old (8 at half rate), and the first access for the
next subband is at least 14 cycles away, since it needs 25 of that subband's elements. The store gives the
front end priority, and the wrapper assertion checks that the two never meet.

Latency to the last memory access
---------------------------------

Cycles after the element was on the bus. The second event of a symbol's last element comes one cycle
after its first at full rate and two at half rate.

================================  ===========  ===============  ===========  ===============
access                            full rate    full rate,       half rate    half rate,
                                               symbol's last                 symbol's last
================================  ===========  ===============  ===========  ===============
estimate write, RS1 read-back     3            4                3            5
covariance and partial reads      5            6                5            7
partial sums writes               6 to 8       7 to 9           7 to 9       9 to 11
covariance write                  8            9                9            11
================================  ===========  ===============  ===========  ===============

The last memory access for an element therefore comes at most 9 cycles after the element was on the bus
at full rate and 11 at half rate, within ``FRONTEND_LATENCY`` (14). The unit bench measures the largest
distance from a reference element on the bus to any front-end memory access as 9 and 11 cycles.

Pilot generators
----------------

The 16 generator states (carrier and reference symbol, 31 + 31 bits) are flops. The ``x2`` states are
kept after the 1,600-step advance. The jump matrix is a power of the step matrix, so the two commute and
an advanced state steps like a plain one.

The element bus drives no state flop. In stage 0 it only decides the start and sets one load or advance
command per generator, which are registered with a copy of ``c_init``. The state is written in stage 1
from these registers. A load writes ``PILOT_X1_START`` and the advanced ``c_init``, both stepped twice,
so the full jump network works from the registered ``c_init``.

Because the write comes one cycle late, the next element of the same generator can be on the bus while
it is made. That element takes bits 2 and 3 of a state being advanced, or bits 0 and 1 of the value being
loaded, so the pilot register still holds every element's bits in stage 1. A start takes rows 0 and 1 of
the advance straight from ``c_init`` on the bus.

The RS2 generator is idle until the slot's first RS2 element, so a per-carrier flag set at the slot start
loads it there. The shadows change only at a slot start, so both loads see the same configuration.

Whitening engine
----------------

The engine has one job at a time. Pair 0's job starts in the cycle of ``pair0_valid`` and writes
``factor[0]``. A pair start that is not the subband's last issues the read of pair ``p + 1`` at index
``137 * carrier + 10 * subband + p + 1`` in the next cycle, and the job starts when the word arrives two
cycles later. It writes ``factor[(p + 1) & 1]``.

The job latches the covariance and the carrier's loading, then runs a fixed schedule of 22 steps on one
multiplier (24 x 16 bits: operands registered, carry-save words, product) and the reciprocal square root
lookup. A product issued in step ``n`` is ready in step ``n + 3``. The engine's lookup registers its table
index and shift before the table, so an argument written in step ``n`` gives ``T`` and ``k`` in step
``n + 3``. The Doppler unit's lookup has the same two stages.

======  =====================================================================
step    work
======  =====================================================================
0       ``L11`` into the lookup, ``L22 = R22 + delta``
3       ``w11 = sat(rnd(T, 14 - k))``
4, 5    issue ``R21.re * w11``, ``R21.im * w11``
7, 8    ``l21 = sat(rnd(., 10))``; step 8 issues ``l21.re^2``
9       issue ``l21.im^2``
10, 11  issue ``l21.re * w11``, ``l21.im * w11``; step 11 starts the square sum
12      square sum complete
13      ``max(1, L22 - rnd(., 14))`` into the lookup; ``t.re = rnd(., 8)``
14      ``t.im``
16      ``w22 = sat(rnd(T, 14 - k))``
17, 18  issue ``t.re * w22``, ``t.im * w22``
20      ``w21.re = sat(rnd(-(t.re * w22), 16))``
21      ``w21.im``; the factor is written
======  =====================================================================

The 24-bit saturation of ``t`` never acts, because ``|l21 * w11|`` stays below 2^30.

================================  ======================================
event                             factor visible
================================  ======================================
``pair0_valid`` in cycle ``J``    ``J + 23``
pair start in cycle ``P``         ``P + 26``, read in ``P + 1``
================================  ======================================

The write of ``factor[(p + 1) & 1]`` comes 25 cycles after the pair start, later than the 16 cycles in
which the previous pair's last element leaves the lane's factor stages, and long before the next pair
start, which is at least 288 element times away. Pair 0's factor is ready 32 cycles after the pair's last
RS2 element (33 at half rate), at least 130 element times and the lane delay before its first data element
reaches the lane. Jobs are at least a reference symbol apart, and an assertion checks that none arrives
while the engine is busy.

Clock gates
-----------

The front end's datapath runs on a gated clock that is enabled during a reset, while a reference element
is on the bus, and for 15 cycles after the last one. The last flop to change after an element does so 10
cycles later at full rate and 12 at half rate (``fit_request`` falling after a symbol's last event), so
the gate closes only with every valid flag low. The whitening engine's datapath and factor registers run
only while a job starts or runs. The step counter, the read request and the activity counter stay on the
free-running clock.

Memories
--------

=====================  =========================  ==================  ============================
instance               holds                      primary requester   secondary requester (reads)
=====================  =========================  ==================  ============================
``u_rs1_a``            RS1 estimates, buffer A    front end           lane
``u_rs1_b``            RS1 estimates, buffer B    front end           lane
``u_rs2_a``            RS2 estimates, buffer A    front end           lane
``u_rs2_b``            RS2 estimates, buffer B    front end           lane
``u_bank_0`` to ``4``  covariance index ``i`` at  front end           whitening unit
                       bank ``i >> 8``, address
                       ``i mod 256``
=====================  =========================  ==================  ============================

Every wrapper registers the macro's output next to its pins, so read data arrive two cycles after the
request (``SRAM_READ_LATENCY``). The output register loads only after a read. The primary requester wins
the port, and a simulation assertion reports any cycle in which both ask. The macro's own model in
``rtl/models`` writes the word plainly and returns the old word on a read in the cycle of a write.

Subbands with data use the two buffers in turn, so the lane's reads of one subband and the front end's
writes of the next never share an SRAM. A subband cut short in its reference symbols keeps the buffer.
The next subband to write the lane's buffer again therefore follows a whole subband with data (at least
313 elements), while the lane reads a subband's estimates until 16 cycles after its last element.

Size
----

Figures for ``uleq_reference_frontend`` alone, from a generic Yosys synthesis (``synth -flatten``,
assertions ignored) and from ABC mapping of the same netlist to the kit's LVT and SLVT cells at SS,
without placement, buffering or repair. The mapped figures predate the pilot generators' registered
state update. With it the whole design synthesizes with the flow's script to 142,536 cells instead of
142,348.

===============  =============  =============  ======  ============  ===========
``LANE_CYCLES``  Booth          generic cells  flops   mapped cells  mapped area
                 multipliers
===============  =============  =============  ======  ============  ===========
1                20             43,720         4,263   45,152        5,705 um2
2                10             30,801         4,272   35,930        4,581 um2
===============  =============  =============  ======  ============  ===========

The five product pairs that sharing removes account for about 12,900 generic cells. Of what remains at
half rate, the pilot generators take about 3,100 cells and 1,000 flops, and the per-carrier lag and
power sums 768 flops. After global placement and repair with the same cells, on parasitics estimated
from the placement, every path of the half-rate front end meets 941 ps with 28 ps of uncertainty and a
5% derate. Before repair its worst paths are the lag accumulation and the pair sums, which are the same
at both rates.

Verification
------------

Unit benches drive these modules against ``model/uleq_model.py``: the pilot generator over 300,000
elements with random carriers, symbols and slot starts, the lookup over 64,106 arguments including every
power of two and its neighbours, the engine over 60,015 covariances (random, near-singular, zero loading,
full scale), half of them read back through the covariance store, and the front end with the input stage,
shadows, estimate buffer, covariance store and whitening unit over six runs of 6,726 to 275,185 elements,
each at ``LANE_CYCLES = 1`` and 2. The front-end runs compare every estimate write, covariance write,
pair 0 hand-off, fit request and final lag sum, and every factor at its pair start, with realistic and
full-scale samples, truncated subbands, bad pair fields, an inactive carrier, an apply between slots and
random gaps. A lane stand-in reads the estimates 16 cycles behind the bus, so the SRAM wrappers'
assertions see the real access pattern. Two of the runs put a processed subband cut to 5 or to 12 elements
between two full ones, and no wrapper assertion fires.

The pilot generator with the registered state update was compared cycle by cycle with the one before it,
which wrote its states in the element's own cycle, over 2.4 million cycles of random carriers, symbols,
starts, gaps and resets. Every pilot bit agreed.

The benches are not part of the repository's testbench. They do not cover a core reset in mid-traffic,
which the top-level bench does.
