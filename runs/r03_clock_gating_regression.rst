r03: clock gates lost to an untimed test_mode
=============================================

The r03 layout met timing at sign-off, but its netlist had grown from 40,089
to 53,151 cells while the RTL had hardly changed, and only 85.7% of its flops
sat behind a clock gate (target 90%). Synthesis reported:

.. code-block:: text

   Note: [SEQ-011] module venc: 51 clock gates for 249 bits, of which 73 keep a multiplexer
   Note: [FLOW-040] 53116 cells, 8636 of them registers, area 1973562.7

Cause
-----

Since r01 the functional constraints hold ``test_mode`` at 0 and give it no
input delay. Synthesis takes an input without a delay as untimed, and
``test_mode`` selects the source of every flop's reset. Synthesis then refuses
to turn an enable into a clock gate where the enable's own register sits
behind such a reset, so about 15,000 cells of enable multiplexers stayed in.

Fix
---

The synthesis script times ``test_mode`` like the two reset inputs. The
layout and sign-off constraints are unchanged.

The same run gave the first equivalence result on the placed netlist. The
first job ended without a verdict after 12 minutes, because it named no
reset. With ``rst_n`` and ``apb_presetn`` named and the findings' unknown
values treated as don't-care, it proved the placed netlist equal to the RTL
in 20 seconds, with ``scan_en`` and ``test_mode`` held at 0.

===============================  ========  ========
figure                           r03       r04
===============================  ========  ========
cells after synthesis            53,151    38,441
flops behind a clock gate        85.7%     95.7%
cell area after routing (um2)    n/a       982,480
===============================  ========  ========

Not run: a power estimate, which needs the workload testbench.
