Release 2.1 plan
================

Release 2.1 adds a 130 MHz speed grade (``clk`` at 7.69 ns) to the 117.5 MHz
one (8.51 ns). One delivered layout, with release 2.0's function, outline,
pin plan 2.0 and modes, signs off at both grades, so that one GDS serves
both. A 720p60 source loads the 130 MHz grade to 85%, against 94% at
117.5 MHz. The grade must draw no more power than the heat budget already
allows: the full-load standard-cell power stays at most 16.47 mW and
sign-off's cell power at most 19.584 mW, now at 130 MHz.

Constraints
-----------

- Each grade has a constraints file that sets the core period alone
  (``constraints/venc_grade_117_5.sdc``: 8.51 ns,
  ``constraints/venc_grade_130.sdc``: 7.69 ns). The mode files
  (``venc_func.sdc``, ``venc_shift.sdc``) stay one set and read that period,
  and stop with an error when no grade was read first.
- The pixel, mask, stream and APB budgets stay in ns (3.4, 4.3, 3.8 and
  16.0 ns) at both grades, so the block absorbs the shorter period. The test
  ports keep 40% of the core period (3.076 ns at 7.69 ns), and the crossings
  and the asynchronous inputs are bounded to one core period of the grade
  (7.69 ns at 130 MHz). Shift mode keeps 40 ns on both clocks, with the
  crossing bound of the grade.
- Sign-off reads the grade's file ahead of each mode's file
  (``signoff/venc_grade_*.toml``). Tools that take one file get the two
  joined in the build folder. The hand-off views carry an SDC for each grade
  and mode.
- The 130 MHz grade's release configuration is ``signoff/venc_130.toml``
  (``venc_130-release``, locked limits ``signoff/venc_130.limits.toml``),
  with ``signoff/venc_130_density.toml`` beside it. Its design description,
  ``designs/venc_130.json``, is ``design.json`` with ``clk`` at 7.69 ns, so
  the bench, coverage, mutants and the power workload run at 7.69 ns. The
  117.5 MHz grade keeps ``signoff/venc_release.toml``.

Closure at 7.69 ns
------------------

The flow closes the layout at 7.69 ns, the harder grade: with the port
budgets in ns and the test ports' share falling with the period, every setup
check at 8.51 ns is looser than at 7.69 ns, and hold does not depend on the
period.

Release 2.0's layout, timed with the 130 MHz constraints and sign-off's own
extraction (``signoff run signoff/venc_130.toml --only parasitics,slack``),
already meets 7.69 ns. Its worst setup paths by class, slow corner:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack at 7.69 ns
   * - ``u_intake`` read slot to ``u_linestore`` write data
     - +0.276 ns
   * - CTX SRAM read (``u_ctx``) into the SRAM test unit
     - +0.337 ns
   * - transform lanes (``u_dct``)
     - +0.440 ns
   * - prediction (``u_predict``)
     - +0.456 ns
   * - line store SRAM reads (``u_ls0`` to ``u_ls4``, ``u_rec``)
     - +0.62 to +0.67 ns
   * - reset tree from the core synchronizer (recovery)
     - +0.858 ns

So no path needs an RTL change, a useful skew or a new placement rule. The
flow's repair aims at 0.5 ns of setup slack as before, now at 7.69 ns, and
the ECO on the routed layout keeps its hold aim of 0.12 ns.

Power
-----

Release 2.0's full-load standard-cell power at 117.5 MHz is 14.877 mW; at
130 MHz the same layout would draw about 16.46 mW, and sign-off's cell power
17.973 mW would become about 19.89 mW, over its 19.584 mW goal. Split by
class (``make check-power`` breakdown, workload run):

.. list-table::
   :header-rows: 1

   * - part
     - mW at 117.5 MHz
   * - ``clk`` nets and buffers below the root gates
     - 5.311
   * - data nets and combinational cells
     - 3.873
   * - gated flops, clock pin
     - 2.159
   * - gated flops, other internal power
     - 2.006
   * - leaf clock gates
     - 0.719
   * - ``clk`` trunk above the root gates
     - 0.399
   * - leakage
     - 0.101
   * - ``apb_pclk`` and the rest
     - 0.305

Sign-off's own per-cell report shows where the first part goes: the tree
builder was asked for a 16-drive root buffer, and put one at the root of
every tree, below each leaf gate too. 357 ``sg13g2_buf_16`` cells drive two to
four inverters each, 1.68 mW of sign-off's 18.45 mW. The 276 flops behind root
gates alone (0.4% of clock power) come later in the list.

Built on release 2.0's placement with the 130 MHz constraints, and compared
with the workload's activity at the typical corner and placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - clock cells
     - clock power, mW
     - latest ``clk`` sink, slow corner
   * - release 2.0 (16-drive root)
     - 5,433
     - 6.60
     - 2.105 ns
   * - root picked by the builder
     - 4,388
     - 5.70
     - 2.014 ns
   * - 4-drive root
     - 5,121
     - 5.97
     - 2.210 ns
   * - buffers only, no inverters
     - 4,266
     - 6.16
     - 2.200 ns
   * - clusters of up to 100 um
     - 3,405
     - 5.89
     - 2.085 ns
   * - clusters of up to 40 um
     - 5,672
     - 6.13
     - 1.979 ns
   * - clusters of 6 sinks
     - 4,638
     - 5.96
     - 2.067 ns
   * - root picked by the builder, with the ``clk`` pin buffer
     - 4,389
     - 5.74
     - 2.056 ns

The flow lets the builder pick each tree's root (about 0.9 mW less clock
power at 130 MHz, 6%) and keeps the other settings.

Clock pin
---------

``clk`` reached the tree's root at the root gate bank over about 870 um of
TopMetal1 and presented 0.126 pF. A ``sg13g2_buf_16`` beside the pin, on the
row next to it, now drives that wire, put in after the tree is built and
before trunk sizing and repair. The pin presents the buffer's input, 0.016 pF,
and a few microns of wire; the timing views' ``clk`` pin must stay at most
0.03 pF. No pin moves.

Checks at both grades
---------------------

- ``make signoff`` runs both grades' release configurations on the one
  layout, side by side, each with the project checks at its grade
  (``build/venc/checks-GRADE``). ``--release`` and the density runs go the
  same way. ``GRADE=117_5`` or ``GRADE=130`` picks the grade of a single
  check target (fill bound, port paths, views check, power figures,
  insertion parts, lanes, link frame); 130 is the default.
- Power targets: at both grades full load at most 16.47 mW, idle at most 15%
  of full load, 720p30 at most 70%, sign-off's cell power at most
  19.584 mW; at 117.5 MHz also idle at most 0.822 mW.
- ``make fill-bound`` holds its aims at each grade: setup at least 0, hold at
  least +0.05 ns, insertion at most 2.5 ns.

Build
-----

- Targets that lead to ``make final`` may start side by side: the stages run
  under a lock of the build folder, and each make process writes its stage
  lists to a file of its own.
- CI runs the bench, coverage and mutants at 7.69 ns and the bench at
  8.51 ns as well, and checks that ``designs/venc_130.json`` is
  ``design.json`` at the grade's period. It must pass at the release commit
  itself.
