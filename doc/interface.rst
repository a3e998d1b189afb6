Finlay-VENC interface
=====================

``venc`` has two clocks, ``clk`` for the core (117.5 MHz) and ``apb_pclk`` for
the registers (25 MHz), which are asynchronous to each other. Every port is
registered at the boundary. Ready outputs come straight from flops, and
``out_ready`` and ``pix_valid`` each feed one skid stage. Note that
``pix_valid``, ``msk_valid``, ``out_ready`` and ``apb_psel`` are also the load
enables of the first registers, so in the layout they end on those
registers' clock gates, and ``tst_en`` reaches the enables of the root clock
gates through logic before its first register.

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
transfer. Scan chains 0 to 6 are on ``clk`` and chain 7 is on ``apb_pclk``.
In functional mode each ``scan_out`` bit follows the last flop of its chain and
carries no meaning.

Mask and pixel timing
---------------------

The mask of a frame arrives as three words per stripe, in stripe order, and
the pixels in raster order. The intake holds the masks of up to three stripes
that the line store has not yet taken. It needs each stripe's mask while the
stripe's pixels arrive, to measure the activity of each path, so:

* mask word ``w`` (0 to 2) of stripe k must be transferred before the pixel
  at line 0, column ``512w`` of stripe k (the first pixel of MB ``32w``);
* a pixel whose mask word is late is held in the intake, and ``pix_ready``
  falls once the skid register is full, until the word arrives.

A source that sends each stripe's mask at any time between the first pixel of
the stripe before it and the stripe's own first pixel always finds room for it
in the intake and never has a pixel held for it. The mask port itself refuses words only while three stripe masks are
waiting, and the line store takes a stripe's mask at the stripe's first read,
at the start of its line 7 at full load. The rule of ``msk_sof`` and
``pix_sof`` in the specification, section Mask input, still holds.

Registers
---------

The registers are on the APB port, 32 bits wide, at byte addresses. The port
is a subset of APB4 with ``PREADY`` and ``PSLVERR`` and without ``PPROT`` and
``PSTRB``. Configuration registers live on ``apb_pclk`` and the core reads
copies of them. Core-side registers live on ``clk`` and are read through a
snapshot.

=======  ===============  ======  ===========  ==========================================
offset   name             access  reset        fields
=======  ===============  ======  ===========  ==========================================
0x000    ID               RO      0x56454E43   ``[31:0]`` identification
0x004    FRAME            RW      90           ``[6:0]`` FRAME_STRIPES, stripes per frame
0x008    RATE_BASE        RW      0x00002000   ``[1:0]`` NEAR_BASE, ``[15:8]`` SCALE_BASE,
                                               ``[16]`` FORCE_NEAR, ``[17]`` FORCE_SCALE
0x00C    RATE_DRAIN       RW      55555        ``[19:0]`` bits drained per stripe
0x010    (RATE_LEVEL)     RO      0            withdrawn, reads 0, writes ignored
0x014    RATE_STEP        RW      16           ``[7:0]`` SCALE_STEP
0x018    RATE_TARGET      RW      14912        ``[19:0]`` bound on the estimated RBUF
                                               level in bits
0x020    STATUS           RW1C    0            ``[0]`` SOF_ERROR, ``[1]`` BUSY,
                                               ``[2]`` CFG_PENDING
0x024    FRAME_COUNT      RO      0            ``[15:0]`` frames done, wrapping, counted
                                               when the line store starts the reads of
                                               the frame's last MB, which is after its
                                               last pixel and before its last words leave
0x028    STRIPE_BITS      RO      0            ``[19:0]`` bits of the last finished
                                               stripe, loaded when the packer writes the
                                               stripe's last word into RBUF
0x02C    STALL_COUNT      RO      0            ``[31:0]`` refused pixel cycles, saturating
=======  ===============  ======  ===========  ==========================================

Bits not listed read 0 and ignore writes. The rate fields are used as the
rate control section of the specification describes, including its rules for
a scale of 0 and for RATE_TARGET.

RATE_LEVEL set the step between the levels of the earlier rule, which decided
each stripe from the bit count of the stripe two before. The rule now decides
each stripe from the RBUF level and the stripe's own estimated bits, scaled
by what the RBUF levels at the frame's earlier decisions show, and has no such
step. The address stays decoded so that software which still writes
it gets no error: it reads 0 and a write has no effect. The configuration
copy in the core carries RATE_TARGET in its place.

STALL_COUNT counts every ``clk`` cycle in which ``pix_valid`` is 1 and
``pix_ready`` is 0 outside reset. The pixel port refuses pixels when the line
store's writer is held, which happens when the reads have used up their line
of read-ahead under the rate buffer's hold, and when a mask word is late. Beyond the
operating limit of the specification's rate control section the counter
therefore grows by the time that the excess bits take on the link.

=============  ===========================================================
STATUS bit     meaning
=============  ===========================================================
SOF_ERROR      set by a start-of-frame error of the intake and kept until a
               write with bit 0 set clears it, unless an error comes in the
               same ``clk`` cycle as the clear
BUSY           the line store has work: a word to write, an MB to start
               or in progress, or a word in flight; it can read 0 for a few
               cycles between words while a stripe fills
CFG_PENDING    a configuration write, or the resend after a core reset,
               has not yet reached the core
=============  ===========================================================

**Responses.**

=====================================================================  =======  ==========================
access                                                                 PSLVERR  effect
=====================================================================  =======  ==========================
read of 0x000 to 0x018                                                 0        register value
write to 0x004 to 0x00C, 0x014 or 0x018                                0        register written
write to FRAME with FRAME_STRIPES 0 or above 90                        1        register unchanged
write to ID, 0x010, FRAME_COUNT, STRIPE_BITS or STALL_COUNT            0        none
read of 0x020 to 0x02C, write to STATUS                                0        as above
any access to 0x020 to 0x02C while the core is in reset (see Resets)   1        none, read data 0
any other address, including ``PADDR[1:0]`` not 0                      1        none, read data 0
=====================================================================  =======  ==========================

Accesses to 0x000 to 0x018 and to unmapped addresses have one wait state. A
configuration write has more while the previous configuration write is still
being sent to the core (at most 8 at the nominal clocks). Writes to
FRAME_COUNT, STRIPE_BITS and STALL_COUNT have one wait state. Other accesses
to 0x020 to 0x02C have 5 wait states at the nominal clocks, and more right
after another core-side access. A master must accept any number of wait states.

**Configuration in the core.** The core uses a copy of the five configuration
registers FRAME, RATE_BASE, RATE_DRAIN, RATE_STEP and RATE_TARGET. Every write updates the copy as a whole set, so the core never sees
a mix of two writes. The copy shows a write at most 4 ``apb_pclk`` cycles
plus 12 ``clk`` cycles after the write's PREADY. Writes reach the copy in
the order in which they were made, and consecutive writes can arrive as one
set. CFG_PENDING is 1 from the write until the copy holds it. The units take
the values at the points that their sections of the specification give (the
rate controller at each stripe, for example).

From release 1.4 the copy's two stages are clocked only when they load, by
clock gates that open on the load and stay open in reset and in scan shift.
Nothing of this is seen at the ports or in the registers, and the timing of
the copy above does not change.

**Core-side reads.** A read of 0x020 to 0x02C returns the register as it was
at one ``clk`` edge between the setup phase and PREADY. Events in the same
window can be counted or not, and the order between them and the read is
free. CFG_PENDING is taken on ``apb_pclk`` at PREADY.

Resets
------

``rst_n`` resets the core and ``apb_presetn`` the register file. Each is
asserted asynchronously and released through a two-flop synchronizer on its
own clock, which test mode bypasses. The core is also reset at the end of an
SRAM test (see SRAM test port), with the same effect as ``rst_n``.

=================================  ===============================  ===================================
reset                              ``rst_n`` alone                  ``apb_presetn`` alone
=================================  ===============================  ===================================
minimum length                     4 ``apb_pclk`` cycles            4 ``clk`` cycles and 2 ``apb_pclk``
                                                                    cycles, whichever is longer
core units                         reset, the frame in flight is    keep running
                                   lost
counters and STATUS                0                                kept
configuration registers            keep their values, writes are    read their reset values
                                   accepted
configuration in the core          kept, then reloaded from the     kept (the core runs on its last
                                   registers                        configuration)
SRAM test                          ends at once                     not affected
=================================  ===============================  ===================================

When both resets are low together, everything above returns to its reset
value, the configuration in the core included. After both resets the core
runs on the reset values. ``clk`` may stop while ``rst_n`` is low.

**Ports in reset.** While ``apb_presetn`` is low, ``apb_pready``,
``apb_pslverr`` and ``apb_prdata`` are 0, and a transfer in progress is
abandoned. While the core is in reset, ``pix_ready``, ``msk_ready`` and
``out_valid`` are 0. ``tst_dout`` is 0 after ``rst_n`` and keeps its word
through the restart at the end of an SRAM test.

**After an APB reset.** An access whose setup phase starts in the first cycle
after ``apb_presetn`` rises is answered normally, with up to 2 more wait
states. The configuration registers then read their reset values while the
core keeps its previous configuration. The next configuration write sends
all five registers, so the core then has the written value and the reset
values of the others. CFG_PENDING is 0 after an APB reset.

**After a core reset.** Accesses to 0x020 to 0x02C end with PSLVERR while
the core is in reset. An access whose setup phase starts less than 3 ``clk``
cycles plus 1 ``apb_pclk`` cycle after ``rst_n`` rises (or after cycle e+23
of an SRAM test exit) can still end with PSLVERR. Later accesses are served, and the counters start from 0. A
core-side access that is in progress when the core reset asserts ends either
with PSLVERR or with the value from before the reset. Configuration writes
made while the core is in reset are accepted. Their values, and those of any
write still on its way when the reset came, reach the core copy within the
configuration bound counted from ``rst_n`` rising.

SRAM test port
--------------

The SRAM test port reads and writes the eight SRAMs directly, through the
macros' BIST pins. Its inputs are sampled on ``clk``. ``tst_en`` is a level
and the test is on while it is high.

=============  ==============================
``tst_sel``    macro and port
=============  ==============================
0 to 4         LS0 to LS4
5              REC
6              RBUF
7              CTX port A
8              CTX port B
9 to 15        none (writes have no effect)
=============  ==============================

**Entry.** Cycle 0 is the first cycle with ``tst_en`` high.

=====  ==============================================================
cycle  state
=====  ==============================================================
1      request registered, encoder still running
2      encoder stopped, every functional SRAM enable blocked, SRAM
       clocks on
3      BIST_EN high, no access yet
4 on   accesses
=====  ==============================================================

The test can start at any time, at idle and in the first cycle after a reset
included. After ``rst_n``, cycle 0 is at the earliest the cycle that begins at
the second ``clk`` edge after ``rst_n`` rises. ``tst_en`` wakes the test unit
by itself, and the clocks of every SRAM stay on from cycle 1 of the entry
until the core leaves the restart (cycle e+26), whatever the encoder does.

**Accesses.** An access presented in cycle m (``tst_men`` high, with
``tst_sel``, ``tst_addr``, ``tst_wen``, ``tst_ren``, ``tst_din`` and
``tst_bm``) is performed in cycle m+1. The first access can be presented in
cycle 3. A write stores ``tst_din`` in the bits where ``tst_bm`` is 1. A
read, or a write with ``tst_ren`` high (write-through), puts the word on
``tst_dout`` (for a write-through, the stored word after the write) from
cycle m+4 until the next read's data. The CTX ports use ``tst_addr[7:0]``,
``tst_din[31:0]`` and ``tst_bm[31:0]`` and return their word in
``tst_dout[31:0]`` with the upper half 0. A read with ``tst_sel`` 9 to 15
returns 0. Any order of accesses is allowed, and the two CTX ports share one
array, so a word written on one port reads back on the other.
While ``scan_en`` is high no access is performed.

**Exit.** Cycle e is the first cycle with ``tst_en`` low. A pulse shorter
than 2 cycles runs as if e were 2. Accesses presented from cycle 3 to cycle
e-1 are performed, and their reads return as above.

=================  ========================================================
cycle              state
=================  ========================================================
e+1, e+2           BIST_EN high, no access
e+3                BIST_EN low, functional enables still blocked
e+4 to e+23        core held in reset, encoder no longer stopped
e+26               core out of reset, as after ``rst_n``
=================  ========================================================

**Encoder during the test.** The frame in flight is lost, and the core starts
clean after the exit, waiting for ``msk_sof`` and ``pix_sof`` as after
``rst_n``. The encoder holds from the first slot boundary after cycle 1.
``pix_ready`` can stay high until the line of read-ahead is used up, ``msk_ready``
can stay high until the mask buffer is full, and ``out_valid``
can stay high with words that belong to no frame. The sources and the sink
must treat every pixel, mask word and stream word transferred between cycle 0
of the entry and the end of the restart as lost. Registers stay accessible
during the test, and the restart counts as a core reset for them.

A core reset during the test ends it at once, without the exit sequence. If
``tst_en`` is still high when the reset ends, the test starts again at cycle
0. In test mode the exit does not reset the core.
