tbu_port scan chains
====================

``flow/scripts/scan.tcl`` (``make scan-port``, eight threads) stitches the
4,820 SDFH flops of the placed partition into four chains by location. The
flops are sorted by x and cut into four upright stripes of 1,205 flops each,
west to east. Each chain runs south through the west half of its stripe, row
by row, and back north through the east half, so both ends lie near the scan
pins on the north edge. ``scan_in[c]`` drives the SI of the first flop, each
QN drives the next SI, and the port buffer of ``scan_out[c]`` is taken off
its tie cell and hung on the last QN. The stage then buffers every signal
port (174 input and 192 output buffers, BUFx2), repairs slew, capacitance and
fanout, and legalizes.

The chain order, one line a flop with its position and place, is in
``build/tbu_port/scan_chains.txt``, and ``build/tbu_port/reports/scan_chains.rpt``
summarizes it:

.. code-block:: none

   chain scan_in scan_out flops parity first_flop last_flop
   0 scan_in[0] scan_out[0] 1205 odd u_skid.data\[73\]$_DFFE_PP_ u_lookup.p3_req\[1\]$_DFF_P_
   1 scan_in[1] scan_out[1] 1205 odd u_drain.epoch\[12\]$_DFFE_PP_ reset_n$_DFF_P_
   2 scan_in[2] scan_out[2] 1205 odd dn_q_body\[11\]$_DFFE_PP_ dn_q_body\[72\]$_DFFE_PP_
   3 scan_in[3] scan_out[3] 1205 odd u_miss_queue.miss_data\[10\]$_DFFE_PP_ u_drain.invalidate_done$_SDFF_PN0_

Note that the chains invert. SDFH has only QN, so the flop at position k
(0 at ``scan_in``) holds the bit shifted in k places earlier inverted k
times, and ``scan_out`` is the inverse of the last flop's state. A bit driven
on ``scan_in[c]`` therefore leaves ``scan_out[c]`` after 1,205 shifts
inverted, since the chain length is odd. A shift simulation must apply that
parity per flop when it loads or compares a pattern.

The flow reads its own SDC, ``build/tbu_port/flow.sdc``: the functional SDC
with the case analysis on ``scan_enable`` and ``test_mode`` removed, so the
QN-to-SI paths get hold repair, and with a false path from those two ports.
The first run without that false path read a setup slack of -668 ps on the
shift enable itself, whose 4,828 loads ``repair_design`` had served with a
chain of twelve BUFx16f and BUFx24. Sign-off holds the enable by case
analysis in both modes, so that path is never timed there.

.. list-table::
   :header-rows: 1

   * - Run
     - Slow setup WNS (ps)
     - Slow setup TNS (ps)
     - Fast hold WNS (ps)
   * - enable timed
     - -668.4
     - -1,302,010
     - +0.1
   * - enable false-pathed (kept)
     - -11.3
     - -64.1
     - +3.2

Clocks are ideal at this stage. The synthesis, floorplan and placement were
rebuilt by make before this run, because the valid-array RTL had changed.
A shift simulation through the chains was not run here.
