r13: port buffers at their pins and the reset tree
==================================================

The views check of r10 found the input net of ``pix_data[15]`` running about
1.4 mm from its pin to its buffer (0.26 pF), which the slow timing view lumps
on the pin (56 ps against sign-off, 50 ps allowed). The placement stage now
moves every port buffer beside its pin before repair (``flow/port_buffers.tcl``,
370 buffers). On the layout of r12d with that change, sign-off's timing group
(``--only slack,electrical,clocks``) passed, but setup slack fell from +0.574
to +0.073 ns.

The worst path was a reset recovery check from the core reset synchronizer:

.. code-block:: text

   Startpoint: u_reset_core.second_q$_DFF_PN0_
   Endpoint: u_predict.line_cb[4][6]$_DFFE_PN0P_
     3   10.5202    0.0944    0.3657    2.3674 ^ u_reset_core.second_q$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
     2    5.6734    0.0673    0.1912    2.5586 ^ _2589_/X (sg13g2_mux2_1)
     1   25.8794    0.0966    0.1783    2.7369 ^ load_slew9661/X (sg13g2_buf_2)
     ...  about 30 slew buffers in a chain ...

Design repair builds the reset net of about 9,600 flops as a chain of slew
buffers, and timing repair left it alone because it met the flow's setup
margin of 0.05 ns. With the margin raised to 0.5 ns, timing repair rebuffers
the chain.

=============================  ==============  =============  ==================
layout                         setup slack     hold slack     global route
=============================  ==============  =============  ==================
r12d                           +0.574 ns       +0.073 ns      not kept
port buffers at the pins       +0.073 ns       +0.059 ns      not kept
and a setup margin of 0.5 ns   +0.860 ns       +0.061 ns      25 tracks over the adjusted capacity on 25 edges, none short
=============================  ==============  =============  ==================

Slacks are sign-off's (``--only slack,electrical``), worst over both modes and
the three corners. The views check was not run on these layouts, because it
needs a whole sign-off run of the same layout.
