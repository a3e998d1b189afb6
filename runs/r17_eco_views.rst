r17: ECO on the released layout for the hand-off views
=======================================================

The slow timing view of r14 missed the views check at ``scan_in[7]`` by
5 ps, because the scan input's buffer stood 1,467 um from its pin and the
view lumps that wire on the pin. Moving the buffers in the flow (r15) moved
the whole layout and broke a capacitance limit at the CTX SRAM. This run
changes the released layout by a scripted ECO instead, and leaves every other
cell and wire where r14 put them.

The ECO (``flow/eco.tcl``, ``make eco``) reads the flow's routed database
with the parasitics that the sign-off command extracts from it at the slow
and fast corners. It locks every cell that it does not touch, legalizes only
its own, destroys the wires of the nets whose pins moved or changed, and
routes them again by incremental global and detailed routing. Fill is
removed before and placed again after. It makes four kinds of change:

- Port buffers farther than 150 um from their pins are moved beside them.
  At 150 um the wire's Elmore delay at the slow corner, with the flow's
  signal wire (2.07 ohm and 0.173 fF per um, capacitance scaled by 1.12), is
  4.5 ps, a tenth of the 50 ps that the views may differ from sign-off. Every
  functional port buffer of r14 stood within 67 um, and every scan port
  buffer at 234 um or more, so any distance between those moves the same 16.
  The clock roots of ``clk`` (607 um) and ``apb_pclk`` (177 um) stay, since
  the clock tree is frozen and its insertion delay is given from the pin.
- ``test_mode``, which had no buffer, gets one beside its pin.
- A moved input buffer that would drive its new wire above 80% of its
  capacitance limit is made larger. A scan output's last flop, which would
  drive the whole wire to the moved output buffer, gets a buffer of its own
  beside it for that wire, sized for it.
- Every driver above 80% of its capacitance or slew limit at the sign-off
  extraction is resized if it is a buffer, or else gets a buffer beside it.
  That took the CTX SRAM's read pins ``B_DOUT[21]`` (55.8 fF) and
  ``A_DOUT[24]`` (53.4 fF, against 64 fF) and the repair buffer
  ``max_cap14720`` (252 fF against 300 fF).

The margin of 20% is there because the incremental router may move the
wires beside the nets that it routes again. One round was enough: after it,
every pin is within its limits with the sign-off extraction.

The run
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran from a clean clone
of commit 8c677b7 with an empty build folder, followed by ``make views
check-views``, ``make check-views-bad`` and ``make power-figures`` in the same
clone. The flow's routed DEF is byte for byte that of r14 and r16, and the
ECO's DEF equals that of the ECO's trial runs before the commit. The sign-off
run and the project checks took 43 minutes.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 165 s
   PASS  electrical   19 of 19 items passed, 352 s
   PASS  slack        39 of 39 items passed, 352 s
   PASS  drc          3 of 3 items passed, 2267 s
   SIGNOFF PASS venc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS insertion: clk 2.333 ns at the slow corner (at most 2.7 ns), apb_pclk 0.648 ns
   PASS utilization: 59.43% at routed (57324 cells of 1098039 um2, macros 1146983 um2, core 3777853 um2), inside the frozen outline
   PASS power: idle 4.2% of full load (at most 15%), paced 60.1% of full load (at most 70%), full load 19.380 mW
   signoff: the sign-off command and every project check pass

The record check was not applicable, since the delivered layout's
configuration (``venc-eco``) had no recorded figures yet; this run recorded
them in ``runs/signoff.csv``. Sign-off's other figures are those of r14 or
within a few picoseconds of them: coverage 98.6% of lines and 97.7% of
branches, mutants 26 of 30 and 16 of 20, IR drop 0.082%, DRC and LVS clean.
The insertion check reads 2.333 ns at ``u_dct.transpose[1][3][5]`` against
2.310 ns at ``u_dct.transpose[0][3][5]`` before. The ECO destroyed no clock
wire, but a comparison of the two DEFs shows that the router moved the wires
of two clock nets beside the ECO's new routes, ``clknet_0_u_dct__00021_``
(which clocks the transpose registers) and ``clknet_0_u_ratectl__0038_``.
The frozen check keeps the tree's cells, places and sinks, not its wires, so
it does not see this.

What changed
------------

The sign-off command's frozen check compares the delivered layout with the
flow's layout of r14 and keeps the logic, ports, pins, outline, clock tree
and placement, with the moved cells listed by name in ``signoff/venc_eco.toml``.

==============================  =======  ==========================================================
figure (frozen check)           value    cells
==============================  =======  ==========================================================
cells moved                     17       16 port buffers, and ``max_cap14720``, which moved 4.8 um
                                         when it grew
cells added                     11       ``eco_buffer_1`` on ``test_mode``, ``_2`` to ``_9`` beside
                                         the last flop of each chain, ``_10`` and ``_11`` beside
                                         the CTX SRAM's read pins
cells resized                   1        ``max_cap14720``, sg13g2_buf_1 to sg13g2_buf_2
nets rerouted                   92       48 whose wires the ECO destroyed, and 44 neighbours that
                                         the router moved
==============================  =======  ==========================================================

The antenna diode on the net of ``scan_in[0]`` moved with its buffer; the
frozen check does not count physical cells. The router repaired three antenna
violations on the new long nets with layer jumpers, and ``check_antennas``
then found none. The ECO took under two minutes at eight threads.

Views check
-----------

Difference of view from sign-off (ps) at each changed port, before (r14) and
after (r17). ``test_mode`` is held by case analysis in functional mode and is
untimed in both.

===============  ===============  ===============  ===============  ===============
port             slow setup       slow hold        fast setup       fast hold
===============  ===============  ===============  ===============  ===============
``scan_in[0]``   -16.0 / +15.3    +12.8 / -17.1    -12.0 / +9.2     +8.0 / -10.2
``scan_in[1]``   +6.6 / +15.5     -9.1 / -17.4     +3.3 / +9.4      -4.6 / -10.5
``scan_in[2]``   +9.3 / +15.6     -11.4 / -17.3    +5.1 / +9.5      -6.5 / -10.5
``scan_in[3]``   +10.8 / +15.5    -12.5 / -17.2    +6.4 / +9.4      -7.6 / -10.4
``scan_in[4]``   +8.8 / +15.0     -10.8 / -16.6    +5.6 / +9.6      -6.9 / -10.6
``scan_in[5]``   +10.8 / +15.2    -12.4 / -16.7    +6.6 / +9.6      -7.8 / -10.7
``scan_in[6]``   +6.7 / +14.5     -8.9 / -16.1     +3.9 / +9.5      -5.3 / -10.5
``scan_in[7]``   -54.7 / +3.6     +51.1 / -3.1     -30.3 / +1.5     +23.3 / -1.6
``scan_out[0]``  -17.7 / -22.7    +12.2 / +14.7    -9.7 / -11.4     +7.8 / +9.2
``scan_out[1]``  -17.9 / -18.9    +15.8 / +15.5    -10.0 / -11.2    +9.2 / +9.4
``scan_out[2]``  -17.2 / -17.7    +15.3 / +14.6    -9.5 / -11.7     +8.7 / +9.1
``scan_out[3]``  -16.9 / -18.3    +13.7 / +15.2    -10.3 / -10.8    +9.2 / +9.5
``scan_out[4]``  -16.6 / -18.6    +14.9 / +16.0    -9.6 / -11.4     +8.5 / +9.1
``scan_out[5]``  -16.1 / -18.0    +12.9 / +13.8    -10.1 / -10.4    +8.5 / +9.7
``scan_out[6]``  -16.3 / -19.6    +12.9 / +14.2    -9.5 / -10.6     +8.3 / +9.9
``scan_out[7]``  -2.7 / -4.6      +3.1 / +4.4      -2.6 / -3.9      +1.5 / +1.5
===============  ===============  ===============  ===============  ===============

The largest difference at any port is now 22.7 ps at the slow corner
(``scan_out[0]`` setup) and 11.7 ps at the fast one, against 54.7 and 30.3 ps
before. The scan inputs now differ by about 15 ps like the functional inputs,
whose buffers stood beside their pins already.

.. code-block:: text

   PASS views: lef, liberty slow, liberty fast

Timing and limits
-----------------

Worst slack by mode and corner, sign-off's slack check, before (r16, the
flow's layout of r14) and after (r17). Setup is the worst of setup, recovery
and output setup; hold the worst of hold, removal and output hold.

=====  ============  =============  =============  ====================================================
mode   corner        setup (ns)     hold (ns)      worst paths after
=====  ============  =============  =============  ====================================================
func   slow          1.126 / 1.126  0.157 / 0.158  ``u_dct.select_swapped[5]`` to ``column_odd[1][12]``;
                                                   ``bist_din[30]`` to CTX ``A_BIST_DIN[30]``
func   typical       2.449 / 2.449  0.132 / 0.133  ``msk_valid`` to ``intake_on``; ``din_q[28]`` to LS0
func   fast          2.981 / 2.981  0.073 / 0.072  ``msk_valid`` to ``intake_on``; ``bist_din[9]`` to RBUF
shift  slow          0.965 / 0.938  0.253 / 0.253  recovery ``rst_n`` to ``u_packer.pack_word[38]``
shift  typical       3.897 / 3.884  0.147 / 0.147  recovery ``rst_n`` to ``pack_word[38]``
shift  fast          5.551 / 5.544  0.077 / 0.078  ``read_first`` to ``u_predict.cr_word[61]``
=====  ============  =============  =============  ====================================================

The scan outputs' setup slack in functional mode at the slow corner rose from
2.554 to 2.676 ns at ``scan_out[0]``, since a strong buffer now drives the
long wire from the last flop. The shift-mode recovery path lost 27 ps. The
ECO placed no cell on it, so the loss can only come from wires routed again
beside it.

Electrical check, worst capacitance against its limit (the slew and fanout
worst pins are unchanged: ``u_ls2`` ``A_BIST_REN`` 0.263 ns against 0.595 ns,
and clock buffers at the fanout limit of 8):

======  ======================================  ======================================
corner  before (r16)                            after (r17)
======  ======================================  ======================================
slow    CTX ``B_DOUT[21]`` 55.79 fF (at most    CTX ``A_DOUT[22]`` 51.86 fF (at most
        64)                                     64)
fast    CTX ``B_DOUT[21]`` 45.09 fF             CTX ``A_DOUT[22]`` 42.71 fF
======  ======================================  ======================================

``A_DOUT[22]`` read 49.2 fF before the ECO, under the 80% that selects a
driver, and 51.9 fF after it, 81% of its limit, because the new buffer of
``A_DOUT[24]`` and its rerouted net lie beside it. It passes the limit, so no
second round was run, but a later ECO that rereads the sign-off extraction
would buffer it.

Whole frame on a slow link
--------------------------

``make link-frame`` runs the bench's slow-link case over all 90 stripes of a
720p frame at 720p50 input timing, with the output 1% slower than 250 Mb/s
and 70% of every stripe masked and detailed. It passed in 60 s: no pixel was
refused with ``pix_valid`` high, STALL_COUNT read 0 and the stream matched
the reference model's coding of each stripe at the NEAR and scale that its
header gives.

.. code-block:: text

   link case slow: PASS, 0 refused cycles, STALL_COUNT 0, NEAR/scale 0/32 3/96 0/32 3/96 ...
   BENCH PASS
   PASS link-frame: 90 stripes in 60 s

Not run
-------

- The ECO changes no RTL or test, so there is no patch with it.
- The equivalence check of the project (``make equivalence``) compares the
  placed netlist and was not run on the ECO's netlist. Sign-off's ``equiv``,
  ``rtl`` and ``gatesim`` checks ran on it and passed.
- No second ECO round was run (see ``A_DOUT[22]`` above).
