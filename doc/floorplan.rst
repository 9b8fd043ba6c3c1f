Annobon-ULEQ floorplan
======================

``uleq`` is one flat ASAP7 macro. Nine ``fakeram_256x64`` SRAMs stand in two rows along the north and
south core edges of its west part, and the lane runs west to east through the band between them and
on east of them at the same height. Elements enter on the west edge and leave on the east edge, the
register interface and the clocks enter on the north edge over the east half, and scan on the south
edge. The numbers below come from ``flow/settings.tcl``, where the core size is set once, and from the
run recorded in ``runs/``.

Outline
-------

The core is sized from the synthesis of the full RTL with the half-rate lane (``LANE_CYCLES = 2``),
the top's default, as ABC maps it without restructuring.

=================================================  ============
item                                               area (um2)
=================================================  ============
standard cells after synthesis                     18,413
scan flops in place of plain flops (+0.073 each)   19,722
growth by repair, clock tree and hold buffers      +15%
cells expected at sign-off                         22,680
nine SRAMs (16.72 x 42.0 um each)                  6,320
core at 54% utilization                            53,700
=================================================  ============

The height follows from the SRAM rows: two rows of 42 um and a band between them. The row count must be
a multiple of 8, because 8 rows (2.16 um) are also 45 M4 pitches, so SRAMs flush with both core edges
have their pins on M4 tracks. The width must keep the die a whole number of M7 bundle periods
(12.288 um, see below). The core is 5,060 sites by 776 rows (273.24 x 209.52 um, 57,249 um2, aspect ratio
1.30), in a die of 23 periods; it comes from the measured outline below. Runs up to j built the first
estimate's core, 4,840 sites by 760 rows (261.36 x 205.2 um, 53,631 um2, 1.27:1) in a die of 22 periods.

======================  ==========================  ==========================
item                    x (um)                      y (um)
======================  ==========================  ==========================
die                     0 to 282.624                0 to 213.84
core                    4.644 to 277.884            2.16 to 211.68
======================  ==========================  ==========================

Run f (``runs/runs.csv``) placed 23,192 um2 of cells in the first core, 55.0% with the SRAMs, before
the clock tree and hold buffers.

Measured outline
~~~~~~~~~~~~~~~~

Run j (``make signoff`` on a clean checkout, ``runs/runs.csv``) measured the area that the estimate
above stood in for. Its clock tree stage, with the tree, the SRAM clock buffers, the setup repair and
8,115 hold buffers, ended at 24,654.9 um2 of cells, 9% above the estimate of 22,680 um2:

=================================================  ============
item                                               area (um2)
=================================================  ============
standard cells after the clock tree and repair     24,654.9
nine SRAMs                                         6,320.2
cells and SRAMs                                    30,975.1
core at 54% utilization                            57,361
width at 1.3:1 (sqrt(57,361 x 1.3))                273.1 um
height (57,361 / 273.1)                            210.0 um
=================================================  ============

Kept to the grid, that is 776 rows (209.52 um, a multiple of 8 rows) by 5,060 sites (273.24 um), a core
of 57,249 um2 at 54.1% and 1.30:1, in a die of 23 bundle periods (282.624 um). The first core
(261.36 x 205.2 um) held the same area at 57.8%. The flow builds this core from run k on: ``core_sites``
and ``core_rows`` set it, and the bundle count, the die and the core's offset follow from them. Run k
(``runs/2026-12-21-signoff-k.rst``) placed 23,152.4 um2 of cells in it, 52% with the SRAMs, and routed
it globally with no overflow after 3 extra iterations, against run j's 9 in the first core; the
south-east part of the core, below the lane's band, stayed nearly empty.

A full-rate lane (``LANE_CYCLES = 1``) synthesized to 22,760 um2 of cells with ABC's default script; it
needs a core of about 291 x 225 um at the same utilization, which is set by ``core_sites`` and
``core_rows`` alone.

SRAMs
-----

The SRAMs are unrotated, flush with the north or the south core edge, and found by their master name and
instance path. Their pins are all on the west edge in M4, so an SRAM in R0 has its pins on the west and
one in MY on the east. They stand in mirrored pairs whose pin edges face a shared 10 um channel. The fifth
covariance bank has its own 5 um channel. The south row keeps the north row's columns, so each RS2 buffer
stands straight below its RS1 buffer and both words of a subcarrier travel the same distance to the lane
head. The column under COV2 is left to the front end's logic.

=====  ==============================  =====  ==============  ===========
slot   instance                        row    x from core     orientation
=====  ==============================  =====  ==============  ===========
COV0   u_covariance.u_bank_0.u_macro   north  0.00            MY
COV1   u_covariance.u_bank_1.u_macro   north  26.72           R0
COV2   u_covariance.u_bank_2.u_macro   north  48.44           R0
ERS1A  u_estimates.u_rs1_a.u_macro     north  66.16           MY
ERS1B  u_estimates.u_rs1_b.u_macro     north  92.88           R0
COV3   u_covariance.u_bank_3.u_macro   south  0.00            MY
COV4   u_covariance.u_bank_4.u_macro   south  26.72           R0
ERS2A  u_estimates.u_rs2_a.u_macro     south  66.16           MY
ERS2B  u_estimates.u_rs2_b.u_macro     south  92.88           R0
=====  ==============================  =====  ==============  ===========

The north row is 109.6 um long, and the rows leave a band of 125.5 um (464 whole rows) between them. Rows stop 1 um from
an SRAM's west and east sides and run up to its pinless north and south edges (the row next to an SRAM
starts 0.12 um above or below it), so the band keeps all its rows. Each pin channel is a soft placement
blockage: global placement leaves it to the pins' escape routes, while repair and hold buffers may
still use it. The SRAM pins need about 50 ps of hold at every corner, which takes a few buffers on each
input, and the channels are where they go.

Pins
----

=========================================  ========  =====  ============================================
ports                                      edge      layer  order
=========================================  ========  =====  ============================================
``s_axis_*``                               west      M4     bit b of each 16-bit field in slice b of the
                                                            band, handshake in the middle slices
``m_axis_*``                               east      M4     bit b of each field in slice b of the
                                                            band, handshake in the middle slices
``s_axil_*``, ``clk_*``, ``rst_*``         north     M5     east half, clocks and resets in its middle
``scan_*``                                 south     M5     east half, ``scan_in[k]`` beside
                                                            ``scan_out[k]``
=========================================  ========  =====  ============================================

Every pin sits on a track of its layer and touches the die edge. No pin is above M5.

M7 reservation
--------------

One third of the M7 tracks is kept free for the chip's fronthaul buses. M7 runs north to south at a
pitch of 0.064 um. From the die's west edge, every period of 192 tracks (12.288 um) holds one bundle of
64 tracks (4.096 um) in its middle, so the 23 periods give 23 bundles, 1,472 of the die's 4,416 tracks.
Each bundle is a routing obstruction on M7 over the die's full height, from half a pitch outside its
first track to half a pitch outside its last. The track next to each bundle is lost too, since a wire
there would come closer to the obstruction than the M7 spacing. The block's LEF leaves the bundles free.

Power grid
----------

=====  ===========  =========  =========  =========  ==================================================
layer  direction    width      spacing    pitch      notes
=====  ===========  =========  =========  =========  ==================================================
M1     horizontal   0.018                 0.27       rails on the rows
M2     horizontal   0.018                 0.27       rails on the rows
M5     vertical     0.120      0.072      5.4        also over the SRAMs, joined to their M4 supply bars
M6     horizontal   0.288      0.096      5.4
M7     vertical     0.544      1.000      12.288     one VDD and VSS pair centred on each period boundary
M8     horizontal   1.600      1.600      21.6
M9     vertical     1.600      1.600      24.576     the block's supply pins
=====  ===========  =========  =========  =========  ==================================================

M7 carries power only midway between two bundles, so every via from M6 to M8 lands outside the reserved
tracks. Above M6 the via arrays use the DRC deck's cut pitches, 0.078 um from M6 to M7 and from M7 to
M8, and 0.114 um from M8 to M9, not pdngen's default arrays. Taps (``TAPCELL_ASAP7_75t_L``) stand every
25 um in every row, with one at each end of a row, so the short rows in the SRAM channels are tapped at
both ends. The flow checks with ``check_power_grid`` that every shape of VDD and VSS is connected, at the
floorplan and again after placement. On run aj's final database sign-off's static drop is 1.66% on VDD and
1.88% on VSS, against 2%.

The M1 and M2 rails of a row are joined by one cut every 1.08 um (20 sites). pdngen's default array put a
cut every 36 nm along the whole overlap, 5.5 million cuts over the core, and the detailed router's memory
grew with them: on run o's global route its first pass had reached 31.9 GB after a fifth of its regions,
against 20.2 GB with the sparse cuts on the same database (run o1), whose pass then ended at 38.8 GB.
Between two cuts the M1 rail (70 ohm/um) carries at most a few microamperes, so the drop along it stays
below 0.1 mV even at three times the mean current of run l's 108 mW.

Scan
----

After the floorplan every ``DFFHQN`` flop is rebuilt as the ``SDFH`` of the same drive and Vt, with its
name and nets, because odb swaps a master only for one with the same pins. ``SE`` joins ``scan_en``.
The four flops of each ``uleq_reset_sync`` stay plain and outside the chains. There are 16 chains. Each
stays inside one clock domain, and the domains share the chains in proportion to their flops, at least
one each. ``SDFH`` has only ``QN``, so the data inverts at every stage of a chain.

After global placement the chains are stitched by location, so that the placed database has complete
chains. A domain's flops are cut into strips of equal count from west to east, and a chain climbs the
west half of its strip and comes down the east half, so it begins and ends near its pins. In that order
72% of the hops join flops on different leaf nets, often of different units and clock gates, and the
unshared clock path of both counts against the hop's hold check. Every hold miss of run l's sign-off was
such a hop, from a pilot state register to a tracking entry.

Once the clock tree is built, the clock tree stage stitches the chains again in tree order
(``flow/scan_restitch.tcl``). A depth-first walk from each clock port lists the domain's scan flops leaf
net by leaf net. The leaves of one buffer or clock gate follow each other, nearest first, and so do the
flops of one leaf. The list is cut into pieces of equal count, which take the domain's scan ports from
west to east by their mean position. The placement's ``SI`` connections go first, with any buffers that
placement's repair had put on them. The ends of a chain now lie anywhere in its domain, so the hops from
``scan_in`` and to ``scan_out`` cross the die, and ``repair_design`` buffers them. In tree order 8% of
the hops change leaf net, and the chains hold 58.7 mm of wire between flops against 60.8 mm before. With
the stock tree, this order alone cut the hold buffers of the clock tree stage from 9,083 to 2,058 on the
same placed database (see Clock trees below).

Slice placement
---------------

The lane's pipeline registers (every flop under ``u_lane``) and the tracking file are placed by
``flow/slices.tcl`` in bit-sliced columns and fixed before global placement. Bit 0 is at the south and the
pipeline runs west to east. Columns with arithmetic use the band between the SRAM rows, in 16 slices of
29 rows (7.83 um), also east of x = 110.6 um where the SRAM rows end. The first placement spread the
eastern columns over the full height, and there a 34-bit carry of the half-rate interpolation sum and
its saturation crossed 199 um and back within one cycle: the path missed by 537 ps after
``repair_design``, where a timing of the same netlist without wires met with 116 ps to spare.

The two columns of output FIFO entries east of the SRAMs take the flanks north and south of the band
instead: slices 0 to 7 lie in the south flank and 8 to 15 in the north flank, 19 rows (5.13 um) each,
every half next to the band, so bit order still runs from south to north. These columns hold no carry:
a word is written whole from one register rank and read through a multiplexer into the output register.
Kept in the band, the FIFO and the tracking file put 2,523 of the 4,715 flops east of x = 185 um into
the band's 125.5 um of height, and with their multiplexers, the normalization and correction arithmetic
and the hold buffers of the first full pass, cells filled 84% of the densest 40 um square there, where
the router left most of its violations, while the flanks east of the SRAMs stayed nearly empty. A FIFO
entry now lies up to 72 um from the band register that writes it (tag bit 8) and 98 um for ``tlast``;
the read at placement kept 180 ps of slack. The tracking file stays in the band: in the flanks, its
read index had to reach entries over 207 um of height, and the path from the read index into the
correction register fell from 294 to 62 ps of slack at placement, in the correction loop, which cannot
be deepened.

The FIFO alone does not bring the band below 65% in every square, because the middle of the band is
dense along its whole length. Global placement therefore keeps the middle of the band east of the
lane's head to a lower density with a density screen, a partial placement blockage that exists only
during global placement (``density_screens`` in ``flow/settings.tcl``). The lane's logic, tied to its
fixed registers, stays, and other logic moves to the flanks.

``flow/slice_rules.tcl`` maps register names to columns. A register of 16, 32 or 64 bits in a
``packed`` column holds 16-bit parts, so its bit b goes to slice b mod 16. Any other register of 16 bits
or more is one number, and its bits spread evenly over the slices (bit b of w bits to slice 16 b / w).
Registers narrower than 16 bits are control fields and sit in the middle slices. Within a column, the
flops of one slice fill its rows evenly from the bottom, as many to a row as the fullest slice needs.
Each flop's site is written to ``build/flow/slice_sites.txt``.

Run d of ``runs/2026-12-20-first-placement.rst`` placed 9,863 flops in 20 columns. Flops per row is
that of the fullest slice.

======================  ========  =======  ===============  ==============  ===========
column                  x (um)    flops    rows per slice   flops per row   width (um)
======================  ========  =======  ===============  ==============  ===========
head_delay              86        800      26               5               6.75
head_operands           100       302      26               2               2.70
whiten_partial          116       714      26               2               2.70
whiten_product          123       345      26               1               1.35
whiten_result           129       336      26               2               2.70
weights                 137       768      26               2               2.70
interpolate_partial     145       480      26               2               2.70
interpolate_product     152       256      26               1               1.35
interpolate_result      158       390      26               2               2.70
combine_partial         168       360      26               1               1.35
combine_product         174       192      26               1               1.35
combine_result          180       205      26               1               1.35
normalize_early         190       754      26               4               5.40
normalize_scale         198       256      26               1               1.35
correct_multiply        207       368      26               1               1.35
correct_update          215       722      26               3               4.05
tracking_file           222       768      26               2               2.70
fifo_early              230       910      26               3               4.05
fifo_late               239       845      26               3               4.05
fifo_output             245       92       26               1               1.35
======================  ========  =======  ===============  ==============  ===========

Clock trees
-----------

``clk_core`` enters on the north edge and clocks 17,468 flops and the nine SRAMs, 15,747 of the flops
behind 142 clock gates (one for each enable in the netlist). ``clk_cfg`` clocks the register bank's
568 flops. The clock tree stage (``flow/cts.tcl``) builds both trees on the placed database:

- Each clock gate is copied until every copy drives at most 16 of its registers within 25 um
  (half-perimeter), and each copy, an ``ICGx3``, is placed at its group's centroid and legalized.
  Copies take the gate's clock, enable and test enable. On run s's placement the 142 gates became
  1,497. Up to run ac the copies were ICGx2, and on run ac's final database all 147 register clock
  pins over sign-off's 60 ps clock slew at TT sat behind ICGx2 copies of 14 to 17 registers.
- The tree builder takes the gates as sinks like the registers, without insertion delay, and builds
  trees only from the two clock ports. Gated and free-running registers then share the trunk down to
  their leaf buffer, and each copy drives its registers without a buffer of its own. Built the other
  way, as the builder's macros, the gates had a tree of their own beside the register tree, and paths
  between the two shared only the root buffer.
- The tree builder forms leaf clusters of up to 16 sinks within 25 um and puts a buffer at least every
  80 um of trunk.
- Clock nets are routed on M4 to M6, off M7, whose free tracks lie between the reserved bundles, and
  their wires are estimated on those layers.
- The SRAMs' clock pins are taken off before the tree and fed afterwards, each through a ``BUFx24`` of
  its own, from the nearest register leaf, so that they are clocked level with the gated registers.
- A leaf whose registers are clocked more than 15 ps ahead of their clock's mean at SS gets a ``BUFx4``
  ahead of its buffer, in up to five rounds, and a leaf with port registers one at 7.5 ps. These are
  mostly leaves of free-running registers, which would otherwise be clocked one gate's delay (40 to
  60 ps at SS) ahead of the gated ones. A port register still more than 7.5 ps from the mean moves to a
  leaf of a copy of its own clock gate, or of the free tree, within 25 um whose registers lie nearer
  the mean. A leaf of registers alone clocked more than 12 ps after the mean gets a faster driver,
  first the SLVT twin of its gate or buffer and then the next size up. The balance runs up to eight
  rounds.
- An early leaf without port registers that lies within 40 ps of the mean is not delayed where the
  registers that its delay buffer would clock later launch a path with less than 60 ps of setup slack
  at SS on the tree's placement estimate (``leaf_guard_slack``). On run ac four of the five worst
  register paths after global route and the ten worst on the final extraction were launched at a
  register that its leaf's delay buffer (about 50 ps at SS) clocked late. In trial ag the guard held
  17 to 42 leaves per round, and the leaves' spread at SS became -39.8 to +19.0 ps from the mean
  against -15.3 to +18.3 ps without it (trial af).
- A chain of LVT and SLVT buffers at ``clk_cfg``'s root brings its mean insertion delay to
  ``clk_core``'s at both corners.

The table compares the tree with the gates as macros (run s, ab7f450) and with the gate copies (run w)
on the same placed database (160,972 cells), on placement parasitics, and after global route on its
estimate. Insertion, skew and balance are read by ``make check-clocks``, the rest by the stages.
Run record: ``runs/2026-12-23-clock-gates-u-w.rst``.

=======================================  ======================  ======================
figure                                   gates as macros (s)     gate copies (w)
=======================================  ======================  ======================
clk_core insertion at SS, min/mean/max   388.2 / 410.4 / 457.2   327.1 / 364.3 / 398.6
clk_core insertion at FF, min/mean/max   237.9 / 257.3 / 300.0   211.7 / 232.0 / 255.3
clk_core skew at SS / FF                 69.0 / 62.1 ps          71.6 / 43.6 ps
clk_cfg less clk_core at SS / FF         +10.4 / +4.0 ps         +7.4 / +0.8 ps
port registers, worst offset SS / FF     +31.3 / +28.5 ps        +34.4 / +20.6 ps
hold buffers after the tree              1,869                   854
tree stage: WNS / TNS at SS              -76.0 / -35,130.0 ps    -53.3 / -5,607.6 ps
tree stage: hold WNS at SS / FF          +10.6 / +8.1 ps         +19.3 / +8.4 ps
global route: WNS / TNS at SS            -74.0 / -27,386.0 ps    -53.8 / -6,104.8 ps
global route: hold WNS at SS / FF        -2.4 / -6.9 ps          -20.0 / -4.5 ps
=======================================  ======================  ======================

The earliest clock pins are now two SRAMs of the covariance store (``u_bank_4`` 37 ps before the mean
at SS) and the latest the output FIFO's port registers (``output_last_q``, +34.4 ps).
The stages after it and ``make check-clocks`` estimate clock wires on the same layers.

Late leaves were left as built in run w, and the balance ended at -19.3 to +30.9 ps from the mean.
With faster drivers for the late leaves (run x, same placement) it ends at -15.0 to +16.6 ps: skew
59.7 ps at SS and 37.2 ps at FF, 790 hold buffers, and -41.0 ps of setup after global route against
-53.8 ps. Run record: ``runs/2026-12-23-route-w-balance-x.rst``.

Flow and checks
---------------

``make flow`` runs synthesis, the floorplan (outline, SRAMs, M7 bundles, pins, taps and power grid), scan
replacement, slice placement, and global placement with repair, and saves a database after each stage
in ``build/flow``. A stage is redone when the content of its inputs changes. The flow stops with an error
on an SDC warning (a name that matches nothing), on an unconstrained endpoint or input (``check_setup``),
on an SRAM out of the core, off the M4 tracks or overlapping another, on a port without a pin, on an
instance supply pin off its supply net, on a supply shape that is not connected (``check_power_grid``)
and on an illegal placement (``check_placement``).

``make check-floorplan`` holds the placed database and ``flow/settings.tcl`` to the specification's
targets with ``scripts/check_floorplan.tcl``: the utilization, the outline's aspect ratio, each SRAM's
slot and orientation, the pin channels and their blockages, the rows kept off the SRAMs' sides, the
edge and layer of every pin, the routing layers and the M7 reservation (one third of the tracks in
bundles at one pitch across the whole width, with no supply shape inside a bundle). The same target runs
``tests/cases/floorplan_faults.tcl``, which plants a rotated SRAM in a copy of the database and narrows
the bundles in a copy of the settings, and requires the check to fail on each.

Post-route ECO
--------------

The clock tree and global route stages repair slew with a margin of 20% under the limit
(``design_slew_margin``), and the global route stage repairs it a second time on its routed parasitics
after its timing repair and incremental route. On run ac, without either, 58 pins were over the limit
after global route, where the design repair before the timing repair had found 7, and 169 after the
detailed route, all of them enable and test-enable pins of clock gate copies; in trial ag none was left
after global route.

The clock tree and global route stages repair timing on estimated parasitics. The ECO stage (``make
eco``) repairs on the extraction of the detailed route. It reads ``8_route.odb`` and writes
``8_eco.odb``. A second round (``make eco2``, below) repairs ``8_eco.odb`` again and writes
``8_eco2.odb``, which the final stage reads, so ``make signoff`` always includes both. The first round
runs three OpenROAD sessions:

- ``flow/eco.tcl`` with ``ECO_STEP=extract`` extracts the routed database with the flow's extraction
  rules. This session is separate because ``extract_parasitics`` rewrites every wire and drops the
  router's patches.
- ``flow/eco.tcl`` reads the SPEF at both corners and first balances ``clk_cfg``'s root chain again.
  The tree stage balances it on the clock wire estimate, and on run w's route the extraction put
  ``clk_core``'s mean insertion 35 ps below that estimate while the chain kept its delay, so
  ``clk_cfg`` came 37.5 ps late at SS and 19.5 ps at FF. The stage reads each chain buffer's delay
  from the clock's arrival at its pins, and takes out or adds LVT buffers at the chain's pin end and
  SLVT ones at its tree end, choosing the counts that leave the smaller part of half an LVT buffer at
  the worse corner, the bound of ``make check-clocks``.

  Then come two steps on the clock tree's last level, both run first in run ah on run ac's route:

  - Clock gate sizes. Sign-off's clock slew check (60 ps at TT) failed on run ac's final database at
    147 register clock pins, every one behind an ICGx2 gate copy driving 14 to 17 registers. The SS
    slew of a clock pin was 1.36 to 1.51 times its TT slew there (median 1.46). Every copy whose
    registers see more than ``gate_slew_bound`` (80 ps) at SS on the extraction takes the next size
    of its threshold voltage, twice at most. Run ah sized 44 copies up (``8_eco_gates.txt``). The tree
    stage builds ICGx3 copies since trial ag, so on its trees this step sizes fewer copies.
  - Capture clock delay (useful skew). On run ac's final extraction the ten worst setup paths ran from
    a register that its leaf's delay buffer clocked late to a register behind an early clock gate copy,
    and setup repair had nothing left to size on them. For each failing endpoint's leaf, worst first, a
    ``BUFx2`` goes in front of the leaf's driver (the gate copy or the leaf buffer; in front of the
    registers where the leaf also drives other clock cells). It stays only if, timed on the
    extraction, the delayed registers keep 10 ps of setup slack on every path that they launch, hold at
    their inputs stays above -10 ps at every corner (hold repair then clears it), their clock comes no
    later than 40 ps after the clock's mean at SS (``make check-clocks`` bounds skew to 94 ps), and no
    register of the leaf is on a port path (sign-off bounds those to a window around the mean).
    Otherwise it is taken out again. Run ah kept 97 of 118 (``8_eco_skew.txt``).

  It then runs ``repair_design`` with a margin of 20% on the slew and load limits (run ac's 10% left
  the test-enable nets it had repaired up to 19% over the limit after the ECO route), then setup and
  hold repair with the clock tree stage's margins. Nets that the repair changes are estimated from
  placement. On run ac's route the capture clock delay and the sizes took the repaired figures from
  -42.5 ps / -2,179.5 ps (run ac) to -17.9 ps / -217.4 ps (run ah) at SS, both with hold at +10.0 ps.
  The ECO stage's settings are in ``flow/settings_eco.tcl``, which no earlier stage reads, so that a
  change there repeats the ECO stage alone. A limit of 64 loads a
  net in the flow's constraints was tried in run ab and taken out: placement's repair split 198 nets
  and its setup fell from -25.7 ps (run s) to -48.8 ps, and after the tree -138.2 ps (run x without
  it: -53.9 ps), on the whitening gate's enable through a chain of ten slew and wire repair buffers to
  its 48 gate copies. During legalization every cell that kept its
  master is locked, so only new and resized cells move. A net loses its wires when its pins changed or
  when a cell on it was added, moved or resized to other pin shapes, and the incremental global route
  gives these nets new guides. It writes ``8_eco_repaired.odb``.
- ``flow/eco_route.tcl`` routes the nets without wires and keeps every other wire. A plain
  ``detailed_route`` starts with a pass that rips up and reroutes every net of each region, a full
  route in effect. The stage therefore runs the router pass by pass (``-single_step_dr``): three
  passes that route only nets without wires (rip-up mode 3), then passes that rip up only the nets at
  a violation (mode 0) until none is left or ``ROUTE_ITERATIONS`` passes have run. The arguments are
  ``eco_incremental_steps`` and ``eco_repair_steps`` in ``flow/settings_eco.tcl``. If the router
  stops with DRT-1231 (a pin without an access point) on a net that was not touched, that net loses
  its wires too and the router runs again, at most three times in all. Fill goes back in, and the
  written database is extracted once more for the report. This session holds no timing views while
  the router runs.

``reports/8_eco.txt`` lists setup and hold at both corners and the slew, load and fanout violations
on the routed database, after the repair and after the ECO route, with the cells added, resized,
removed and moved, the nets routed again and the router's violations. After the OpenROAD sessions the
stage runs ``make check-slices`` and ``make check-m7-routes`` on ``8_eco.odb``. If either fails, the
database is renamed ``8_eco_failed.odb`` and the stage fails.

On run w's route (``runs/2026-12-23-route-w-balance-x.rst``) the stage added 340 cells, resized 464
(28 to other pin shapes), removed 12 and moved 14, and 893 nets were routed again. The router went
from 4,597 violations after its first pass to none after eight, in 47.7 minutes with 6.5 of them for
pin access, at a peak of 37.7 GB. Both checks passed.

=========================  ===============  ===============  ===============
figure (extraction)        route            after repair     after the ECO
                                            (estimate)       route
=========================  ===============  ===============  ===============
setup WNS / TNS at SS      -48.2 / -4,484   -46.3 / -2,876   -59.9 / -2,882
hold WNS at SS / FF        -18.7 / -7.5     +20.0 / +10.0    +17.6 / +9.0
slew violations            53               0                92
=========================  ===============  ===============  ===============

The repair closes hold, but it reads its new nets on the placement estimate. Routed, the slew limit
fails again on the test enable of the output FIFO's clock gate copies in the north flank (up to 401
ps against 320 ps), and setup fell by 11.7 ps. The worst path after the ECO route runs from
``u_covariance.front_bank_q[5]`` to ``u_frontend.cov_write_data[15]`` through a 69-load inverter and a
buffer that drives 29.8 fF. Which of its nets the ECO changed has not been traced.

Second round
~~~~~~~~~~~~

Each round repairs the nets that it changes on placement estimates and routes them only afterwards.
On run aj the first round's repair left no slew violation on its estimate, and after its route 100
test-enable pins of clock gate copies were over the 320 ps limit, up to 454.4 ps at FF. The second
round (``ECO_ROUND=2``, target ``make eco2``) runs ``flow/eco.tcl`` and ``flow/eco_route.tcl`` again on
``8_eco.odb``, with the SPEF that the first round's route session extracted, so those nets are repaired
on their routed parasitics. Every step of the first round repeats with the same settings; cells that
it inserts by name carry ``2_`` after their prefix (``skew_delay_2_0``, ``clk_cfg_delay_eco2_0``), and
its files are named ``8_eco2*`` where the first round's are ``8_eco*``. A round that changes no net
skips the router. The stage runs ``make check-slices`` and ``make check-m7-routes`` on ``8_eco2.odb``,
which is renamed ``8_eco2_failed.odb`` if either fails.
