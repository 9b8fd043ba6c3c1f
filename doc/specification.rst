Annobon-ULEQ specification
==========================

Annobon-ULEQ is the uplink equalizer for high-speed-train cells. One instance takes resource elements
from the slot buffer at up to one element per ``clk_core`` cycle, estimates the channel of each 20-PRB
subband from its two reference symbols, interpolates the estimate across the slot with weights from a
two-path Doppler model, whitens and combines the two receive antennas, tracks the residual phase per
subcarrier and passes equalized symbols with a gain to the demapper. It is hardened as one flat ASAP7
macro, ``uleq``, at 1.0625 GHz. Its clock budgets are given below, the floorplan, power grid and scan in
``floorplan.rst``, and the ports and registers as seen from outside in ``interface.rst``.

This document is the reference for the RTL, the bit-exact model (``model/uleq_model.py``) and the
testbench. Where the RTL and the model differ, the text below decides.

Stream
------

A carrier has 273 PRBs in 137 PRB pairs. Pairs 0 to 135 have 24 subcarriers, pair 136 is a single PRB
with 12. The pairs are grouped in 14 subbands of 10 pairs. Subband 13 holds pairs 130 to 136, so it has
156 subcarriers and is called the short subband.

A slot has 14 symbols (0 to 13). Two of them are reference symbols, ``rs1 < rs2``, set per carrier by
register. The other 12 are data symbols, numbered 0 to 11 in increasing symbol order.

Each subband arrives as one block, its last element marked by ``tlast``:

#. reference symbol 1, subcarriers 0 to K-1 of the subband (K is 240, or 156 in the short subband),
#. reference symbol 2, the same subcarriers,
#. the data, pair by pair: for each pair, data symbol 0 over the pair's subcarriers, then data symbol 1,
   and so on to data symbol 11.

A full subband is 3,360 elements, of which 2,880 produce an output. The short subband is 2,184 elements
with 1,872 outputs. Subbands of different carriers are interleaved freely, but a subband is never split.

The element's 16-bit tag is ``{carrier[2:0], symbol[3:0], pair[8:0]}``. The block reads the tag of the
first element of a subband only. Its carrier selects the carrier, and its pair must be ``10 * b`` for a
subband ``b`` of 0 to 13. Every other position (phase, subcarrier, data symbol) is counted from the
subband's first element. The tag of every element is passed to the output unchanged.

A slot start is the first element of a subband 0. The slot ends with subband 13. A slot may omit
subbands, and the block does not check their order. Pilot sequences and the lag correlation then run over
the subbands that did arrive. The configuration copied by an apply at a slot start (see Configuration)
already governs that element and its slot, including whether the carrier is active.

Element handling rules
~~~~~~~~~~~~~~~~~~~~~~

Every accepted element is either processed or dropped. A dropped element changes no state and produces
no output. An element is dropped when:

* it belongs to a subband whose first element came before the first ``tlast`` accepted after a core
  reset (the block has lost its position, so it drops up to and including that ``tlast``),
* its subband's first element had a pair field that is not a multiple of 10 or is above 130
  (a framing error),
* its carrier is not active (see Configuration),
* it lies beyond the subband's expected length, up to and including the ``tlast`` (a framing error).

A ``tlast`` earlier than the expected length ends the subband there and is a framing error. The state that
the partial subband has already changed stays changed. Framing errors and dropped elements are counted
(``interface.rst``). A subband counts at most one framing error, for its pair field, its early ``tlast``
or its first element beyond the expected length. The length is checked in every subband with a valid
pair field, whether its carrier is active or not.

In a subband ended early, every element that arrived has the effect it has in a complete subband, and
effects that wait for later elements do not happen. The estimate and residual of subcarrier ``k`` are
formed when element ``k + 1`` of the same reference symbol arrives (both last ones with element
``K - 1``). A pair's covariance is updated when its last residual of reference symbol 2 is formed, and the
lag correlation takes subcarrier ``k`` when ``h2[k]`` is formed.

Reference elements of an active carrier are processed but produce no output. Each data element of an
active carrier produces exactly one output, in stream order.

Arithmetic conventions
----------------------

All values are two's complement integers with an implied binary point. A format is written by its least
significant bit, for example LSB 2^-15. The following operations are used throughout.

``rnd(v, s)``
   Rounds half up on a right shift: ``floor((v + 2^(s-1)) / 2^s)`` for ``s > 0``, ``v`` for ``s = 0``
   and ``v * 2^-s`` for ``s < 0``. Every rescale in the block is this one.

``sat(v, n)``
   Clamps ``v`` to ``[-2^(n-1), 2^(n-1) - 1]``. ``usat(v, n)`` clamps to ``[0, 2^n - 1]``. Where no width
   is given, ``sat`` means 16 bits.

Complex products are formed exactly, ``(a + jb)(c + jd) = (ac - bd) + j(ad + bc)``, and a sum of products
is formed exactly before its one rounding. ``conj`` negates the imaginary part.

``rsqrt(x)``
   For an unsigned integer ``1 <= x < 2^32`` it returns a pair ``(T, k)``. ``k`` is the largest integer
   of 0 to 15 for which ``x * 4^k < 2^32``. With ``xn = x * 4^k`` (in ``[2^30, 2^32)``),
   ``T = RSQRT_TABLE[(xn >> 24) - 64]``. Then ``1 / sqrt(x)`` is close to ``T * 2^(k - 31)``. The table
   has 192 entries, ``RSQRT_TABLE[i] = round(2^15 / sqrt((i + 64.5) / 256))``, in 16 unsigned bits.
   ``T2 = rnd(T * T, 16)`` then gives ``1 / x`` as ``T2 * 2^(2k - 46)``. An argument of 0, which only
   ``L11`` with a zero loading can give, is taken as 1.

Sine and cosine take a 16-bit binary angle ``phi`` (2^16 is one turn). The angle is first reduced to 10
bits, ``a = rnd(phi, 6) mod 1024``, with quadrant ``q = a >> 8`` and index ``i = a mod 256``.
``sin`` is ``SINE_TABLE[i]``, ``SINE_TABLE[256 - i]``, ``-SINE_TABLE[i]`` or ``-SINE_TABLE[256 - i]``
for ``q`` of 0 to 3, and ``cos(a) = sin((a + 256) mod 1024)``. ``SINE_TABLE[i] = round(32767 *
sin(2 pi i / 1024))`` for ``i`` of 0 to 256, LSB 2^-15.

``ARCCOS_TABLE[i] = round(65536 * acos((i - 256) / 256) / (2 pi))`` for ``i`` of 0 to 512, a binary
angle from 32768 down to 0.

``RECIPROCAL_TABLE[i] = round(2^16 / (1 + (i + 0.5) / 256))`` for ``i`` of 0 to 255, LSB 2^-16.

``LAG_TABLE[d] = round(65536 / d)`` for ``d`` of 1 to 13, in 17 unsigned bits.

In the table definitions ``round`` rounds half up. No entry falls on a tie.

The tables and the pilot generator's jump matrix are written by ``scripts/gen_tables.py`` into
``rtl/uleq_tables_pkg.sv`` and ``model/uleq_tables.py``.

Signal formats
--------------

=========================  ===========  ===========  ================================================
signal                     bits         LSB          notes
=========================  ===========  ===========  ================================================
element I/Q ``y``          16           2^-15        per antenna
estimate ``h``             16           2^-15        smoothed, per antenna and reference symbol
residual ``e``             16           2^-15
covariance ``R``           16           2^-18        ``R11, R22 >= 0``, ``R21`` complex
loading ``delta``          16 unsigned  2^-18        per carrier register
whitening ``w11, w22``     16           2^-8         real
whitening ``w21``          16           2^-8         complex
whitened ``Wh``, ``Wy``    16           2^-9
interpolation weight       16           2^-14        complex, two per data symbol
interpolated ``ht``        16           2^-9
combined ``g``             34           2^-18        complex
gain ``p``                 33 unsigned  2^-18
equalized ``x``, ``x'``    16           2^-14
correction ``c``           16           2^-14        complex, tracking file
output gain                16 unsigned  2^-4
Doppler phase ``omega``    16 unsigned  2^-16 turn   per symbol
Doppler split ``alpha``    16           2^-15
regularization ``sigma``   14 unsigned  2^-14        per carrier register
=========================  ===========  ===========  ================================================

Reference front end
-------------------

Pilot sequence
~~~~~~~~~~~~~~

Each carrier has a pilot generator for each reference symbol. It is a length-31 Gold generator with
``x1(n+31) = x1(n+3) xor x1(n)`` and ``x2(n+31) = x2(n+3) xor x2(n+2) xor x2(n+1) xor x2(n)``, and its
bit is ``c(n) = x1(n + 1600) xor x2(n + 1600)``. At the carrier's slot start both generators are set to
``x1 = 1`` (only ``x1(0)`` set) and ``x2 = c_init``, advanced by 1,600 steps. The advanced ``x1`` is a
constant and the advanced ``x2`` is a jump matrix applied to ``c_init``, so the start costs no extra cycle.

Each generator state is 31 bits wide, with bit ``i`` holding ``x(n+i)``, so ``c_init`` bit ``i`` is
``x2(i)``. A step shifts the state right by one and puts ``x(n+31)`` into bit 30. ``c(n)`` is the XOR of
bit 0 of the two states, and the generator then steps once.

``c_init = scrambling_id * 2^8 + symbol * 2^3 + carrier``, where ``symbol`` is the reference symbol's
index (``rs1`` or ``rs2``) and ``scrambling_id`` is the carrier's register.

The m-th element of a reference symbol in the carrier's slot (counted over the subbands that arrived)
takes ``c(2m)`` and ``c(2m+1)``. The generator's state is kept per carrier and reference symbol from one
subband to the next.

Descrambling and smoothing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference symbols carry the pilot ``q = (1 - 2 c(2m)) + j (1 - 2 c(2m+1))``, a QPSK point at 3 dB
above the unit data power. For each antenna::

    z.re = sat(rnd(y.re * q.re + y.im * q.im, 1))
    z.im = sat(rnd(y.im * q.re - y.re * q.im, 1))

so that ``z`` estimates the channel in the format of ``y``. Only a full-scale ``y`` with both parts at
-32768 can reach +32768 and saturate. The comb is smoothed over the subband's subcarriers with the edges
repeated (``z[-1] = z[0]``, ``z[K] = z[K-1]``)::

    h[k] = rnd(z[k-1] + 2 z[k] + z[k+1], 2)
    e[k] = sat(z[k] - h[k])

``h`` of both antennas is written to the estimate buffer at address ``k``, one 64-bit word
``{a1.im, a1.re, a0.im, a0.re}``.

Residual covariance
~~~~~~~~~~~~~~~~~~~

For each pair, over the pair's subcarriers of both reference symbols (48 samples, or 24 in pair 136)::

    A11 = sum(e0.re^2 + e0.im^2)
    A22 = sum(e1.re^2 + e1.im^2)
    A21 = sum(e1 * conj(e0))
    C   = sat(rnd(A, 18))           (17 in pair 136), for each of A11, A22, A21.re, A21.im

The running covariance of the pair is then read, filtered and written back::

    R = C                           if the carrier's first-slot flag is set
    R = R_old + rnd(C - R_old, 3)   otherwise

for each of the four components. The word ``{R21.im, R21.re, R22, R11}`` lives at index
``i = 137 * carrier + pair`` of the covariance store, in SRAM ``i >> 8`` at address ``i mod 256``.

The first-slot flag of a carrier is set by a core reset. At each slot start of the carrier it is set if
an apply is copied there and cleared otherwise, so it marks exactly the slot that begins with the copy.
A pair that no subband of the carrier's first slot updated holds a word that was never written. Traffic
must therefore bring the same subbands in the first slot as later.

Lag correlation
~~~~~~~~~~~~~~~

During reference symbol 2 the front end reads symbol 1's estimate at the same subcarrier back and
accumulates, per carrier::

    r = sat(r + rnd(sum over antennas of h2 * conj(h1), 12), 32)      both parts
    P = usat(P + rnd(sum over antennas of |h1|^2 + |h2|^2, 13), 32)

Both are cleared at the carrier's slot start. ``r`` has LSB 2^-18 and ``P`` LSB 2^-18 of the mean power
of the two symbols.

Whitening unit
--------------

For a pair's updated covariance ``R`` and the carrier's loading ``delta``::

    L11    = R11 + delta
    L22    = R22 + delta
    (T, k) = rsqrt(L11)
    w11    = sat(rnd(T, 14 - k))
    l21    = sat(rnd(R21 * w11, 10))                 LSB 2^-16
    d      = max(1, L22 - rnd(l21.re^2 + l21.im^2, 14))
    (T, k) = rsqrt(d)
    w22    = sat(rnd(T, 14 - k))
    t      = sat(rnd(l21 * w11, 8), 24)              LSB 2^-16
    w21    = sat(rnd(-(t * w22), 16))

``W = [[w11, 0], [w21, w22]]`` is the inverse of the loaded covariance's Cholesky factor. It applies to a
two-antenna vector ``v`` as::

    (W v)0 = sat(rnd(w11 * v0, 14))
    (W v)1 = sat(rnd(w21 * v0 + w22 * v1, 14))

The lane uses the factor of the element's pair, formed from the covariance that this subband's
reference symbols updated.

Doppler unit
------------

Model state
~~~~~~~~~~~

Each carrier has ``omega``, ``alpha`` and a valid bit, all zero after a core reset and after an apply is
copied. With ``omega = alpha = 0`` the model is a static channel.

Fit at slot end
~~~~~~~~~~~~~~~

When reference symbol 2 of a carrier's subband 13 has been accumulated, the unit fits the model to
``r`` and ``P``, unless ``P = 0``::

    (T, k)  = rsqrt(P)
    T2      = rnd(T * T, 16)
    rho     = sat(rnd(r * T2, 31 - 2k))              LSB 2^-15, both parts
    c       = clamp(rho.re, -32767, 32767)
    theta   = ARCCOS_TABLE[clamp(floor((c + 32832) / 128), 0, 512)]
    (T, k)  = rsqrt(2^30 - c^2)
    alpha_m = clamp(sat(rnd(rho.im * T, 16 - k)), -32767, 32767)
    omega_m = rnd(theta * LAG_TABLE[rs2 - rs1], 16)

``rho`` is the normalized lag correlation, ``cos(omega (rs2 - rs1))`` its real part, and ``alpha`` the
power difference of the two paths over their sum. If the valid bit is clear the state takes
``omega_m`` and ``alpha_m`` and the bit is set. Otherwise::

    omega = omega + rnd(omega_m - omega, 2)
    alpha = alpha + rnd(alpha_m - alpha, 2)

Interpolation weights
~~~~~~~~~~~~~~~~~~~~~

At the start of every subband of an active carrier, the unit forms the two weights of each data symbol
from the carrier's current state. In the formulas ``s`` is the data symbol's index in the slot (0 to 13),
while ``w1(s)`` and ``w2(s)`` are stored by data symbol number (0 to 11). With
``R(tau) = (cos(omega tau), rnd(alpha * sin(omega tau), 15))``, where ``omega tau`` is taken modulo 2^16,
and ``D = rs2 - rs1``::

    opl    = 16384 + sigma
    det    = max(1, 4 opl^2 - |R(D)|^2)              LSB 2^-30
    (T, k) = rsqrt(det)
    T2     = rnd(T * T, 16)
    N1     = 2 opl R(s - rs1) - R(s - rs2) * R(D)
    N2     = 2 opl R(s - rs2) - R(s - rs1) * conj(R(D))
    w1     = sat(rnd(rnd(N1, 15) * T2, 17 - 2k))     for both parts
    w2     = sat(rnd(rnd(N2, 15) * T2, 17 - 2k))

These are the Wiener weights of the model's correlation with a regularization ``sigma``. A subband's
weights thus come from the model fitted up to the carrier's previous slot.

Data lane
---------

For a data element ``y`` of pair ``p`` (subband-local ``pl``), data symbol ``s`` and subcarrier ``j`` of
the pair, the estimates at ``k = 24 pl + j`` are ``h1`` and ``h2``::

    u1 = W h1                            u2 = W h2                 (W of pair p)
    ht = sat(rnd(w1(s) u1 + w2(s) u2, 14))                         per antenna
    v  = W y
    g  = conj(ht0) v0 + conj(ht1) v1                               exact, LSB 2^-18
    p  = |ht0|^2 + |ht1|^2                                         exact, LSB 2^-18

Normalization
~~~~~~~~~~~~~

``x = g / p`` with a reciprocal from a table and one Newton step. If ``p = 0`` then ``x = 0``.
Otherwise, with ``n`` the number of leading zeros of ``p`` in 33 bits::

    m  = (p << n) >> 17                  in [2^15, 2^16)
    r0 = RECIPROCAL_TABLE[(m >> 7) mod 256]
    t  = 2^32 - m * r0
    r1 = min(65535, rnd(r0 * t, 31))
    gn = sat(rnd(g, 18 - n), 20)         both parts
    x  = sat(rnd(gn * r1, 16))           both parts

Correction and slicing
~~~~~~~~~~~~~~~~~~~~~~

The tracking file holds one complex correction ``c[j]`` per subcarrier of the pair. Data symbol 0 of
every pair uses ``c = 1`` (16384) in place of the stored entry::

    x' = sat(rnd(x * c[j], 14))
    d  = slice(x', modulation)
    e  = sat(d - x')                                per part
    c[j] = sat(c + rnd(e * conj(x), 14 + mu))       per part

``slice`` decides each part ``v`` alone. With ``a = |v|`` and the sign of ``v`` (zero counts as
positive), the level is:

==========  ==============================================================
QPSK        11585
16-QAM      5181 if ``a < 10362``, else 15543
64-QAM      2528, 7584, 12640 or 17696 for ``a`` below 5056, 10112, 15168 or above
==========  ==============================================================

``mu`` and the modulation are the carrier's, taken when the element was accepted.

Output
~~~~~~

The output word is ``{tag, gain, x'.im, x'.re}`` with ``gain = usat(rnd(p, 14), 16)``. ``m_axis_tlast``
is set on the last output of each subband, which is the output of the element at the expected length or,
in a subband ended early in its data phase, of the element that carries ``tlast``.

Correction loop
~~~~~~~~~~~~~~~

The loop from reading ``c[j]`` to the updated entry being readable must close in at most 12 ``clk_core``
cycles, because pair 136 repeats a subcarrier every 12 elements. The tracking file forwards a write to a
read of the same entry in the same cycle. The testbench checks every update against the distance to the
next read of its entry.

Configuration
-------------

The per-carrier fields are written in the register bank (``clk_cfg``) and take effect through the
carrier's apply bit. The core copies a carrier's fields into its shadow registers at the carrier's next
slot start after the apply, sets the first-slot flag, resets the Doppler state and then clears the
pending bit. A carrier is active when its shadow enable bit is set. A core reset clears the shadows, so
every carrier is inactive until its configuration is applied again. A ``clk_cfg`` reset clears the
register bank and its pending bits but leaves the shadows, so traffic goes on unchanged.

Pipeline and memories
---------------------

Pipeline
~~~~~~~~

The lane takes one element per cycle at ``LANE_CYCLES = 1`` and one every two cycles at
``LANE_CYCLES = 2``, where each multiplier is shared over two cycles. Every real multiplier has two
register stages and a complex product a third for its sum. The stage budget is 740 ps of logic and wire
at the slow corner, after 77 to 94 ps of clock-to-output, 25 to 30 ps of setup, 28 ps of uncertainty and
a 5% derate.

The lane's head delays each element by ``D`` cycles before its estimate read, where ``D`` is at least the
front end's latency from an element's arrival to its last estimate access. This keeps the last reference
elements' writes and read-backs off the cycles in which the first data elements read the same buffer.
The values of ``D``, the lane depth and the output FIFO depth are derived in ``lane.rst``.

Memories
~~~~~~~~

All nine SRAMs are single-port ``fakeram_256x64`` macros with a registered read, behind
``uleq_sram_256x64``. Each wrapper asserts in simulation that its port is never asked for two accesses in
one cycle, and every SRAM output is registered next to its pins.

=========  ====================================================  ==========================================
instances  use                                                   accesses
=========  ====================================================  ==========================================
4          estimates: RS1 and RS2 of buffers A and B,             front end writes in the reference phase
           address = subcarrier in subband                        and reads RS1 back during RS2; the lane
                                                                  reads both in the data phase, D cycles
                                                                  behind the stream
5          running covariance of 1,096 pairs (indices 0 to        one read and one write per pair in the
           1,095), and the partial residual sums of reference     reference phase; one read per pair in the
           symbol 1 of the current subband's pairs in spare       previous pair's data phase; three writes
           words (indices 1,096 to 1,125, SRAM 4)                 per pair at the end of its reference
                                                                  symbol 1 and three reads during its
                                                                  reference symbol 2
=========  ====================================================  ==========================================

A subband that reaches its data phase moves the estimate buffer on, so consecutive subbands with data
use buffers A and B in turn, and the lane's reads of one subband never meet the front end's accesses to
the next. A subband cut short in its reference symbols leaves nothing for the lane to read and keeps the
buffer for the subband after it. The partial sums keep 1,520 flops out of the front end. They are written
and read only in the reference phase, when the factor engine does not read the store.

Whitening schedule
~~~~~~~~~~~~~~~~~~

The factor engine is sequential, with two reciprocal square roots per pair, in about 40 cycles. Pair 0's
factor is formed from the front end's update path during reference symbol 2. While pair ``p``'s data
flows, the engine reads pair ``p + 1``'s covariance back and forms its factor. The factors of the current
and the next pair are held in two registers.

Doppler schedule
~~~~~~~~~~~~~~~~

The fit runs during the data phase of the carrier's subband 13 (at least 1,872 element times). The weights
of a subband are written into the lane's weight registers only after the previous subband's last data
element has passed the interpolation stage, and must be complete before the subband's first data element
reaches it (at least 312 element times in the short subband).

Size
----

The block is sized for the half-rate lane (``LANE_CYCLES = 2``) fixed at RTL freeze. Its planned size is
about 145,000 cells after synthesis and about 175,000 after the clock tree and hold repair, with 17,960
flops and the nine SRAMs. The first estimate of about 52,000 placed cells was made before the RTL and is
replaced by this measured figure.

The split below comes from synthesizing each unit alone with ``flow/synth.tcl`` and the unit as its top,
on the RTL of commit 8ec8089. The flat synthesis of the whole block gives 142,348 cells, 1.4% fewer than
the sum, as it optimizes across the unit boundaries. Run l (``runs/``) had
159,758 cells after placement and repair and 173,249 after the clock tree, hold repair and global route.

=================================  ===========  ======  ==================================================
unit                               cells        flops   contents
=================================  ===========  ======  ==================================================
data lane                          66,708       9,863   whitening, interpolation, combining,
                                                        normalization, phase tracking, weight registers,
                                                        tracking file, output FIFO
reference front end                42,499       4,272   pilot generators, descrambling, comb smoothing,
                                                        pair covariance update, lag correlation
Doppler unit                       13,269       1,119   model fit and interpolation weights
whitening unit                     6,919        607     factor engine, one pair ahead
register bank                      5,885        564     AXI4-Lite registers on ``clk_cfg``
carrier shadows                    2,964        528     per-carrier configuration, loaded at slot starts
covariance store                   2,295        337     control of the five covariance SRAMs
input stage                        2,246        398     element register, position counting, drop rules
estimate buffer                    1,517        264     control of the four estimate SRAMs
reset synchronizers (two)          26           8
total, units synthesized alone     144,328      17,960
whole block, flat synthesis        142,348      17,960
=================================  ===========  ======  ==================================================

Clocking
--------

``clk_core`` has a period of 941 ps. ``clk_cfg`` has 1,882 ps and is divided from ``clk_core`` outside the
block with rising edges aligned at the pins, so paths between the two domains are timed at 941 ps. Every
timing adds 28 ps of setup and 8 ps of hold uncertainty to the propagated trees. The uncertainty covers
jitter and margin, and none of it is left for skew.

Each clock has its own tree from its pin, and the SRAMs' clock pins are on the ``clk_core`` tree. The
trees are held to the budgets below at SS and at FF, over every register clock pin, SRAMs included. A
register's insertion delay is taken midway between its early and late arrival.

=============================  ==================  ==================================================
budget                         limit               derivation
=============================  ==================  ==================================================
skew of each tree, latest      94 ps               Sign-off holds registers on port paths within 5%
register less earliest                             of the period (47 ps, above the 30 ps floor) of
                                                   their tree's mean, a window 94 ps wide. A wider
                                                   tree has registers that cannot serve a port.
                                                   ``clk_cfg`` takes the same figure, because its
                                                   registers exchange data with ``clk_core``'s every
                                                   941 ps.
``clk_cfg``'s mean insertion   half a root delay   The clock tree stage brings ``clk_cfg`` to
delay against ``clk_core``'s   buffer              ``clk_core``'s mean with a chain at its root of
                                                   LVT ``BUFx4`` and SLVT ``BUFx8`` buffers, whose
                                                   counts are solved for both corners. The bound is
                                                   half the LVT buffer's delay, measured on the chain
                                                   at each corner (about 12.7 ps at SS and 7.3 ps
                                                   at FF).
=============================  ==================  ==================================================

The insertion delay itself has no budget in the block. Port budgets count from the mean arrival, and the
top balances its clock pins to the figure in the run record.

Resets
------

Each clock domain has its own reset pin. A reset asserts asynchronously and is released through a
synchronizer of two flops, followed by two plain flops from which every synchronous reset of the domain
is driven. While a domain is in reset its ports accept nothing: ``s_axis_tready`` is low during a core
reset and the AXI4-Lite ready signals are low during a ``clk_cfg`` reset. They fall as soon as the reset
pin is asserted.

A core reset clears the lane, the FIFO, the front end, the Doppler and whitening units, the shadows and the
counters. Elements in flight are lost. After it, elements are dropped up to and including the first
accepted ``tlast``, and each carrier stays inactive until its configuration is applied again.

A ``clk_cfg`` reset clears the register bank and pending applies only. The core keeps running.
