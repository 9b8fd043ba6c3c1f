Data lane
=========

The lane (``uleq_lane``) takes every data element from the element bus, reads the two reference
estimates of its subcarrier, whitens the estimates and the element with the factor of its PRB pair,
interpolates the estimates to the element's data symbol, combines both antennas, divides by the gain
and corrects the phase with the tracking file. It never stalls. Each element reserves its output FIFO
entry when it enters and fills it when it leaves, so the FIFO always has room for everything in flight.

At ``LANE_CYCLES = 1`` the lane takes one element per cycle. At ``LANE_CYCLES = 2`` it takes one every
two cycles and every multiplier is shared over the two cycles of an element. The difference stays
inside ``uleq_complex_multiplier``, ``uleq_product_control`` and the lengths derived from them.

Pipeline
--------

Cycle 0 is the cycle in which the element is on the element bus. A register rank is named by the
cycle in which its value is first visible. ``L`` is the latency of one complex product step, 3 at full
rate and 4 at half rate.

=================  ==========================  =========  =========  ====================================================
stage              module                      cycles     cycles     work
                                               (rate 1)   (rate 2)
=================  ==========================  =========  =========  ====================================================
head               ``uleq_lane_head``          1 to 19    1 to 19    delay line, estimate read and ``pair_start`` in cycle
                                                                     16, estimates back in cycle 18, operand rank with
                                                                     h1, h2, y and the factor ``factor[pair & 1]``
whitening          ``uleq_lane_whiten``        19 to 22   19 to 23   ``W h1``, ``W h2``, ``W y``, weights read one cycle
                                                                     before the result
interpolation      ``uleq_lane_interpolate``   22 to 25   23 to 27   ``ht = sat(rnd(w1 u1 + w2 u2, 14))`` per antenna
combining          ``uleq_lane_combine``       25 to 28   27 to 31   ``g`` and ``p``, exact
normalization      ``uleq_lane_normalize``     28 to 38   31 to 42   leading zeros, table, Newton step, ``x``
correction         ``uleq_lane_correct``       37 to 46   41 to 52   ``x'``, decision, error, update of ``c[j]``
output             ``uleq_output_fifo``        41         46         ``{gain, x'}`` completes the element's entry
=================  ==========================  =========  =========  ====================================================

The lane depth, from the element bus to the completed FIFO entry, is 41 cycles at full rate and 46 at
half rate (``19 + 5 L + 7``). An output can leave on ``m_axis`` two cycles after its entry completes.

Head
~~~~

The estimate read is ``D = uleq_pkg::LANE_HEAD_DELAY = 16`` cycles after the element was on the bus,
and the data returns ``SRAM_READ_LATENCY = 2`` cycles later. The delay line carries the sample and the
fields the later stages need. Each of its ranks loads only when an element enters it, so at half rate
one rank holds an element for two cycles and the line has 9 ranks instead of 18. Address, buffer and
the pair-start flag stop at the read rank.

``pair_start`` is asserted together with ``lane_read_valid`` for the first data element of a pair
(data symbol 0, subcarrier 0 of the pair). Its carrier, subband, pair and last-pair fields are captured
from the element bus into one register, because the next pair starts at least 144 elements later. A
pair is the last when it is pair 9, or the single-PRB pair of the short subband.

The factor is taken from ``factor[pair & 1]`` in cycle 18, when the estimates are registered in the
lane's operand rank. The last element of pair ``p - 1`` therefore takes its factor at most one cycle
after ``pair_start`` of pair ``p``, well inside the 16 cycles that the whitening unit waits before it
overwrites that factor.

Arithmetic
~~~~~~~~~~

Every real product is made by ``uleq_multiplier``. It recodes ``b`` in radix 4 (Booth), reduces the rows
with full adders to a sum and a carry word, and registers both. The second rank is the final adder. A
row's sign is carried as an inverted bit above the row, and the sum of the sign corrections is one
constant that shares a row with the ones of the negative digits. A 16 by 16 product has nine rows and
four adder levels before its register.

``uleq_complex_multiplier`` forms one or two complex products (product, product with the conjugate,
product with a real ``b``, or the two norms ``|a|^2 + |b|^2``), adds them exactly with the rounding
constant, and saturates once in its third rank. A product that enters a sum negatively is negated in
its multiplier by negating every Booth digit, so the sum rank only adds. At full rate each real product
has its own multiplier. At half rate one multiplier makes a real-part product in the first cycle of the
element and the matching imaginary-part product in the second. The real part of the sum waits one cycle
in a hold register, so both parts leave together and stay for the two cycles of the element.

=====================  ===========================================  ===========  ===========
step                   terms                                        multipliers  multipliers
                                                                    (rate 1)     (rate 2)
=====================  ===========================================  ===========  ===========
``W v``, antenna 0     ``w11 v0``                                   2 per v      1 per v
``W v``, antenna 1     ``w21 v0 + w22 v1``                          6 per v      3 per v
interpolation          ``w1 u1 + w2 u2`` per antenna                16           8
combining              ``conj(ht0) v0 + conj(ht1) v1``              8            4
gain                   ``|ht0|^2 + |ht1|^2``                        4            2
Newton step            ``m r0`` (low 24 bits), ``r0 delta``         2            2
scaling                ``gn r1``                                    2            1
correction             ``x c``                                      4            2
update                 ``e conj(x)``                                4            2
total                                                               64           33
=====================  ===========================================  ===========  ===========

The two Newton products depend on each other, so they have no partner to share with and are not halved.

Normalization
~~~~~~~~~~~~~

The leading one of ``p`` is found as a one-hot position, which selects ``n`` and the mantissa ``m`` in
one AND-OR level. The next rank reads the reciprocal table and shifts ``g`` left by ``n``. The rounding
``rnd(g, 18 - n)`` equals ``rnd(g << n, 18)`` for every ``n``, and only bits 17 to 38 of ``g << n`` and
a range flag are kept because every larger value saturates to 20 bits.

For every 16-bit mantissa, ``t = 2^32 - m r0`` lies between ``2^31 - 4,112,512`` and ``2^31 + 2^22``.
So ``delta = t - 2^31`` is the low 24 bits of ``-m r0``, and ``rnd(r0 t, 31) = r0 + rnd(r0 delta, 31)``,
with the second term between -128 and 128. A zero ``p`` gives ``g = 0`` and therefore ``x = 0`` without
a special case.

Correction loop
~~~~~~~~~~~~~~~

The entry ``c[j]`` is read one cycle before ``x`` arrives and registered with the modulation and ``mu``
(data symbol 0 takes 16384 instead). From that read the loop is:

===================================  =========  =========
rank                                 rate 1     rate 2
===================================  =========  =========
correction rank (``c``)              1          1
``x c``, rounded and saturated       L = 3      L = 4
decision rank (``e``)                1          1
``e conj(x)``, exact                 L = 3      L = 4
update rank, written                 1          1
loop                                 9          11
===================================  =========  =========

The decision ``d`` has the sign of ``x'`` and a magnitude below 2^15, so ``e = sat(d - x')`` never
saturates. The decision rank forms the difference to each of the seven signed levels while the thresholds
are compared, and selects one. The update rank takes ``rnd(v, 14 + mu)`` as ``v >>> (14 + mu)``, with bit
``13 + mu`` of ``v`` as the carry into the addition of ``c``, and ``mu`` arrives one-hot from the decision
rank. These two ranks are the deepest logic in the loop, and neither can be split at half rate without
exceeding 12 cycles.

The update rank drives the tracking file's write port, and the tracking file forwards a write to a read
of the same entry in the same cycle. An update is therefore readable ``2 L + 3`` cycles after its read,
9 cycles at full rate and 11 at half rate, within the 12 cycles between reads of a subcarrier in the
single-PRB pair. The read is at cycle 37 (41 at half rate) and the update is written in cycle 46 (52).

The correction stage keeps one valid bit and one entry index per cycle since the read, so every element
in the loop has its exact distance. A simulation assertion checks at every read that uses the stored
entry that no element read fewer than ``2 L + 3`` cycles earlier has the same index, and reports the
distance. A second assertion fails at the start of simulation when the loop is longer than 12 cycles.
The index registers, five bits for each cycle of the loop, run on the ungated clock.

Clock gating
------------

Every rank is in a gated group (``uleq_clock_gate``) enabled by the valid bit of the element entering
it. Valid bits, counters and pointers are reset synchronously. Datapath registers are not reset.

* Each head rank and the operand rank have their own gate.
* Each product step has a gate for the multipliers' partial rank, one for their product rank and one for
  the sum rank, shared by the side ranks that travel with the step. At half rate the multiplier ranks are
  enabled in both cycles of an element, the sum rank in the second, and the hold register in the first
  cycle of the sum.
* The normalization ranks A to G, the correction rank, the decision rank, the update rank and the
  interpolation weight rank have one gate each.
* Each entry of the tracking file, of the weight registers and of the FIFO has its own gate, enabled by
  a write to it. A FIFO entry has two, one for the reserved part and one for the result.

Output FIFO and lane_room
-------------------------

An entry is reserved, with the tag and ``tlast``, in the element's bus cycle, and completed with the gain
and ``x'`` at the end of the lane, in the same order. Only completed entries are moved to the output
register, which drives ``m_axis_tdata`` and ``m_axis_tlast``. ``m_axis_tvalid`` is a flop gated by the
core's port ready from ``uleq_reset_sync``, and once set it stays with the same data until the transfer
or a core reset. ``m_axis_tready`` reaches only the pop condition: the output register's gate, the read
pointer, the two entry counts and ``m_axis_tvalid``.

``lane_room`` is a flop, set in cycle ``t + 1`` when

   ``reserved(t) + ROOM_MARGIN <= FIFO_DEPTH``

where ``reserved`` counts entries that are reserved and not yet moved to the output register. The input
stage registers ``lane_room`` into ``s_axis_tready``, so a value computed in cycle ``t`` allows a transfer
in cycle ``t + 2``, whose element reaches the bus ``INPUT_LATENCY = 2`` cycles later. The elements that
can still reserve an entry after cycle ``t`` are those transferred in cycles ``t - INPUT_LATENCY`` to
``t + 2``, at most one per ``LANE_CYCLES`` cycles:

   ``ROOM_MARGIN = ceil((INPUT_LATENCY + 3) / LANE_CYCLES)``, 5 at full rate and 3 at half rate.

With ``m_axis_tready`` always high an entry is reserved for ``LANE_DEPTH + 1`` cycles, so the lane keeps
its full rate as long as

   ``FIFO_DEPTH = ceil((LANE_DEPTH + 1) / LANE_CYCLES) + ROOM_MARGIN``,

which is 47 entries at full rate and 27 at half rate. ``INPUT_LATENCY`` is a parameter of ``uleq_lane``
and must not be smaller than the input stage's latency from an ``s_axis`` transfer to the element bus.

Weights and subband end
-----------------------

The weights of the element's data symbol are read from ``uleq_weight_registers`` one cycle before the
interpolation operands are ready, in cycle 21 (22 at half rate), into the interpolation weight rank.
``interp_subband_end`` is a one-cycle pulse in the next cycle when that element carried
``subband_last``. After it the weight registers are free for the next subband. A subband that ends in its
reference phase has no data element, and no pulse.

Register ranks
--------------

Flops per stage from a generic Yosys synthesis of ``uleq_lane`` (``synth -flatten``, assertions ignored):

=====================  =========  =========  ==========================================================
group                  rate 1     rate 2     largest ranks
=====================  =========  =========  ==========================================================
head                   1,902      1,102      80 bits per delay rank, 271-bit operand rank
whitening              2,357      1,395      24 or 12 multipliers, three 16-bit results per vector
interpolation          1,829      1,126      64-bit weight rank, ``W y`` carried three ranks
combining              1,225      749        34-bit ``g`` parts and ``p``
normalization          1,084      1,010      68-bit ``g``, 40-bit numerator over ranks C to G
correction             1,410      1,090      ``x``, ``c`` and the gain carried to the decision rank
tracking file          768        768        24 entries of 32 bits
weight registers       768        768        12 entries of 64 bits
output FIFO            3,152      1,847      47 or 27 entries of 65 bits
total                  14,495     9,855
=====================  =========  =========  ==========================================================

Of these, the multipliers' partial ranks hold 3,835 flops (1,978 at half rate) and their product ranks
1,917 (976).

Mapping the same netlist with ABC to the LVT cells at SS (delay target 941 ps, the flow's driver and
load, no scan flops, no repair) gives an estimate of 96,800 cells and 11,640 um2 at full rate (4,230 um2
of it flops), and 57,300 cells and 7,080 um2 at half rate. A 16 by 16 multiplier alone maps to about
1,080 cells and 126 um2. Most of its logic is XOR cells, one per Booth row bit and two per full adder,
so mapping the full adders to the kit's adder cells is the largest saving left to synthesis.

The rank names follow ``<stage>_<signal>_q``. Ranks that repeat are in generate blocks named by rank
(``rank_g``, ``side_g``, ``scaling_g``, ``correct_g``, ``step_g``), and a multiplier's ranks are
``partial_sum_q``, ``partial_carry_q`` and ``product`` inside its instance.

Timing estimate
---------------

OpenSTA on that mapping at full rate, with a 700 ps ABC target, ideal clocks and no wires, gives a worst
register-to-register arrival of 852 ps against 891 ps required (941 ps less 28 ps uncertainty and setup).
The worst paths are the multipliers' final adders, which ABC rebuilds as ripple chains, and the update
rank at 830 ps. With the flow's 941 ps target the update rank arrives at 943 ps. These figures carry no
wire delay, sizing or SLVT, and the placed timing of the flow decides.
