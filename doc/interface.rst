Finlay-VENC interface
=====================

``venc`` has two clocks, ``clk`` for the core (117.5 MHz) and ``apb_pclk`` for
the registers (25 MHz), which are asynchronous to each other. Every port is
registered at the boundary. Ready outputs come straight from flops, and
``out_ready`` and ``pix_valid`` each feed one skid stage.

Ports
-----

=================  =====  ======  =========  ============================================
port               dir    width   clock      function
=================  =====  ======  =========  ============================================
``clk``            in     1                  core clock
``rst_n``          in     1       async      core reset, active low
``pix_valid``      in     1       clk        pixel transfer offered
``pix_ready``      out    1       clk        pixel transfer accepted
``pix_sof``        in     1       clk        first pixel of a frame
``pix_data``       in     16      clk        ``{C, Y}``
``msk_valid``      in     1       clk        mask word offered
``msk_ready``      out    1       clk        mask word accepted
``msk_sof``        in     1       clk        first mask word of a frame
``msk_data``       in     32      clk        mask bits of 32 MBs
``out_valid``      out    1       clk        stream word offered
``out_ready``      in     1       clk        stream word accepted
``out_eof``        out    1       clk        last word of a frame
``out_data``       out    32      clk        stream word, first bit in bit 31
``apb_pclk``       in     1                  register clock
``apb_presetn``    in     1       async      register reset, active low
``apb_psel``       in     1       apb_pclk   APB select
``apb_penable``    in     1       apb_pclk   APB enable
``apb_pwrite``     in     1       apb_pclk   APB write
``apb_paddr``      in     12      apb_pclk   byte address
``apb_pwdata``     in     32      apb_pclk   write data
``apb_prdata``     out    32      apb_pclk   read data
``apb_pready``     out    1       apb_pclk   transfer done
``apb_pslverr``    out    1       apb_pclk   transfer error
``tst_en``         in     1       clk        SRAM test request
``tst_sel``        in     4       clk        macro and port for the test
``tst_addr``       in     9       clk        test address
``tst_men``        in     1       clk        test memory enable
``tst_wen``        in     1       clk        test write enable
``tst_ren``        in     1       clk        test read enable
``tst_din``        in     64      clk        test write data
``tst_bm``         in     64      clk        test bit mask
``tst_dout``       out    64      clk        test read data of the selected macro
``scan_en``        in     1       clk        scan shift enable
``test_mode``      in     1       static     test mode, bypasses reset synchronizers
``scan_in``        in     8       clk        scan chain inputs
``scan_out``       out    8       clk        scan chain outputs
=================  =====  ======  =========  ============================================

A transfer on a valid/ready port happens on a rising edge of ``clk`` where both
valid and ready are 1. The source must hold valid and data stable until the
transfer. Scan chains 0 to 6 are on ``clk`` and chain 7 is on ``apb_pclk``; in
functional mode ``scan_out`` is 0.
