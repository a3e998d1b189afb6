r14: whole sign-off and project checks from a clean checkout
=============================================================

This is the first run of the merged design: root clock gating with the idle
stop, the rate-control look-ahead of review case S2, the seven-lane
transform (not elaborated at 8 lanes), the port buffers at their pins and the
0.5 ns setup margin of timing repair. It ran from a clean clone of commit
71363e0 with an empty build folder:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

The target rebuilt synthesis and the layout, ran the whole sign-off command
and then ``make check-own`` on the same routed results, in 52 minutes.
``runs/signoff.csv`` holds the figures it recorded.

.. code-block:: text

   SIGNOFF PASS venc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS power: idle 4.2% of full load (at most 15%), paced 60.1% of full load (at most 70%), full load 19.379 mW
   signoff: the sign-off command and every project check pass

An earlier start of the same run, on commit 26ad8f6, was stopped after
crossings failed. The qualified crossing of the configuration words still
named RATE_LEVEL's register, which the look-ahead had replaced with
RATE_TARGET's, so 20 bits of the new register were unlisted. The entry was
corrected in commit 71363e0 and the run started again from an empty folder.

Worst paths
-----------

==============================  =========  ================================================  ================================================
check                           slack      start                                             end
==============================  =========  ================================================  ================================================
setup, func, slow corner        +1.126 ns  ``u_dct.select_swapped[5]``                       ``u_dct.column_odd[1][12]``
hold, func, fast corner         +0.073 ns  ``u_sramtest.bist_din[9]``                        ``u_rbuf.u_macro`` pin ``A_BIST_DIN[9]``
recovery, shift, slow corner    +0.965 ns  ``rst_n``                                         ``u_packer.pack_word[38]`` pin ``RESET_B``
hold, shift, fast corner        +0.077 ns  ``u_ratectl.decision_level_q[0]``                 ``u_intake.entry_bits_q[143]`` pin ``SCD``
==============================  =========  ================================================  ================================================

The shift-mode recovery path is the worst setup-type check of the run
(``setup_slack_ns`` 0.965). It runs from the reset port through the test-mode
bypass of the core reset synchronizer, which shift mode selects.

Before and after
----------------

=======================================  ==================  ==================  ==================
figure                                   limit               r10                 r14
=======================================  ==================  ==================  ==================
idle standard-cell power                 at most 15%         21.3% (3.810 mW)    4.2% (0.822 mW)
720p30 standard-cell power               at most 70%         56.6% (10.119 mW)   60.1% (11.640 mW)
full-load standard-cell power            none                17.888 mW           19.379 mW
clock insertion, slow corner, OCV        at most 2.7 ns      2.348 ns            2.310 ns
flops behind a clock gate                at least 90%        95.9%               98.4%
lane multipliers at rest without data    no toggles          0                   0
setup slack, worst mode and corner       positive            +1.102 ns           +0.965 ns
hold slack, worst mode and corner        positive            +0.052 ns           +0.073 ns
synthesized cells (flops)                none                39,923 (8,956)      41,678 (9,718)
utilization, floorplan and routed        outline frozen      53.55%, 57.35%      55.27%, 59.42%
static IR drop, worst rail               at most 3%          0.046%              0.082%
line and branch coverage                 90%                 98.7%, 97.4%        98.6%, 97.7%
mutants caught (control logic)           sign-off's          27/30 (18/20)       26/30 (16/20)
=======================================  ==================  ==================  ==================

Power is the project check's standard-cell power at the typical corner with
the routed parasitics and the bench's activity on the routed netlist. At
idle, 0.654 of the 0.822 mW is clock power: the trunk from ``clk`` to the gate
bank, the 20 closed root gates and the free-clock flops.

The global route left 74 tracks over the adjusted capacity on 72 gcell edges,
with none short of tracks, and detailed routing ended with no violation.

Mutant survivors
----------------

The eight survivors are answered in ``runs/mutants_r07_survivors.rst`` (20,
22, 27 and 107) and ``runs/mutants_release_survivors.rst`` (9, 95, 99 and
105). Unit tests now kill 9, 20, 95 and 99; 22, 27, 105 and 107 change no
output, which the records show. The sign-off check runs only the top-level
testbench, so all eight stay survivors in its report.

Not checked here
----------------

- DRC and LVS take the SRAMs as the kit's black boxes, and the density rules
  were not checked.
- The timing views and their check (``make views check-views``) ran after
  this run, on the same results. The LEF and the fast view pass. The slow
  view misses at one port:

  .. code-block:: text

     liberty slow: port scan_in[7] setup slack 22.660 ns in the view, 22.715 ns at sign-off
     liberty slow: port scan_in[7] hold slack 0.696 ns in the view, 0.645 ns at sign-off
     FAIL views: liberty slow

  The port buffers moved beside their pins (r13) cleared ``pix_data[15]``,
  but the scan inputs' buffers come from scan stitching under other names
  and stayed where placement put them. Run r15 tried the fix.
