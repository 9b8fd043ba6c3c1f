Fanout limit ab and full back end ac, 2026-12-23
=================================================

Both runs ran on a new machine with an empty build folder. The placement of each is ``make place`` in
a clean clone of its commit, run by ``.ci/run`` (``make ci``) with an empty HOME, with the RTL checks of
CI beside it; the later stages ran in the working copy on that placement, at 8 threads, alone on the
machine but for the checks named.

Run ab: a 64-load fanout limit
------------------------------

c193eae added ``set_max_fanout 64 [current_design]`` to ``constraints/uleq_flow.sdc`` and the ECO
stage's ``clk_cfg`` balance on the extraction (``flow/eco.tcl``). The limit was to keep the ECO's
repair from building one net to 110 clock gate test enables, whose wire delay the placement estimate
put at 36 ps and run w's extraction at 123 ps. Since the flow constraints are read at every stage, the
limit took effect from placement on. CI passed on c193eae (10 of 10 steps, 2,629 s, ``make place``
2,289 s).

======================  ======================  ======================
figure                  run s / x (no limit)    run ab (limit 64)
======================  ======================  ======================
placement WNS / TNS     -25.7 / -261.4 ps       -48.8 / -1,501.2 ps
fanout repairs          none reported           198 nets
cells after placement   160,972                 161,001
tree stage WNS / TNS    -53.9 / -6,365.4 ps     -138.2 / -45,831.2 ps
hold after the tree     +8.4 ps at FF           +14.8 SS / +8.5 FF
hold buffers            790                     844
slew after the tree     n.r.                    276 pins
======================  ======================  ======================

(n.r.: not read.) After the tree the worst path runs from ``u_frontend.pair0_valid`` to the enable
(ENA) of ``u_whitening.u_clock_gate.u_cell_copy48``, one of the whitening gate's 48 copies: after the
NAND2 that forms the enable come ten buffers in series (``load_slew*`` and ``wire*``, the design
repair's slew and long-wire buffers), each driving three to eight gate copies and the next buffer, for
252 ps. On the placement the enable net has one load, the gate itself; the copies and the chain come
from the tree stage. Run x, on run s's placement without the limit, has a different worst path
(``u_doppler.u_datapath.weight[48]``, -53.9 ps). Which share of the loss comes from the limit's own
buffering and which from the placement that it changed was not separated. The placement was already 23
ps worse, and every later stage starts from it, so the limit was taken out again (d5e6d68) and the
run stopped at the start of its global route stage. The test-enable slew after the ECO stays open.

Run ac: d5e6d68 to the ECO
--------------------------

d5e6d68's ``constraints/uleq_flow.sdc`` is byte for byte run s's, so its placement is expected to
repeat run s's and its tree run x's.
