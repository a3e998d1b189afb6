r07: clock insertion delay
==========================

Sign-off's figures for r06 gave a mean clock arrival of 3.03 ns at the slow
corner, over the 2.7 ns limit, where r04 and r05 had 2.48 and 2.44 ns. The
tree builder's own report showed why:

.. code-block:: text

   [INFO CTS-0010]  Clock net "clk" has 8501 sinks.
   [INFO CTS-0018]     Created 5827 clock buffers.
   [INFO CTS-0017]     Max level of the clock tree: 22.
   [INFO CTS-0901]  Latency 1673.0 - 3101.8 ps, skew 1428.8 ps

Cause
-----

Without a bound on skew, the tree builder delays registers on purpose where
that helps the data paths. With about 1,750 leaf clock gates under the unit
gates, that freedom let some branches run 1.4 ns later than others, and the
mean arrival moved from run to run with the placement.

Fix
---

The tree is built with ``-max_skew 0.5``:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: no tree with skew on purpose kept to its limit of 500 ps
   [INFO CTS-0018]     Created 5088 clock buffers.
   [INFO CTS-0901]  Latency 1805.9 - 2385.2 ps, skew 579.3 ps

========================  ========  ========
figure                    r06       r07
========================  ========  ========
latest arrival (ns)       3.10      2.39
skew at the tree (ns)     1.43      0.58
clock buffers             5,827     5,088
========================  ========  ========

The figures are the tree builder's, at the slow corner before routing.
