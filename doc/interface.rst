ECHIZEN-PIP interface
=====================

ECHIZEN-PIP composites a main video plane, an inset video plane and a graphics plane into the display stream. This page gives what you see at its ports and in its registers, fully enough to write a testbench or a driver from. The plan, the pipeline and the floorplan are in the specification (ECHIZEN-PIP specification).

Release 2.0 gates the register files' clocks and the clocks of some idle registers. Nothing changes at the ports: every port, register, packet, handshake and cycle given here is the same as in release 1.3's builds.

Clocks and resets
-----------------

================  =====  =========================================================
port              dir    meaning
================  =====  =========================================================
``clk_core``      in     pixel pipeline, 1000 MHz
``clk_fab``       in     fabric side, 800 MHz, asynchronous to the others
``clk_pix``       in     display side, 297 MHz, asynchronous to the others
``rst_core_n``    in     reset of the clk_core domain, active low
``rst_fab_n``     in     reset of the clk_fab domain and of the fabric, active low
``rst_pix_n``     in     reset of the clk_pix domain, active low
================  =====  =========================================================

Each reset is synchronized in its own domain by two flops, so it takes effect two cycles after it is asserted and it needs that domain's clock to run. You must hold each reset low for at least the minimum length below, counted in its own clock and with that clock running. The lengths cover the synchronizer, the other two domains' view of the reset (a two-flop synchronizer in each) and the restart handshake that the reset starts.

==============  ===================================
reset           minimum length
==============  ===================================
``rst_core_n``  64 clk_core cycles
``rst_fab_n``   64 clk_fab cycles
``rst_pix_n``   32 clk_pix cycles
==============  ===================================

A reset of any one domain restarts the frame in all three (see Frame restart). While a domain is in reset, and for at most four of its cycles after the reset input rises, every port of that domain is quiet: ``m_axi_arvalid``, ``s_axis_cfg_tready``, ``m_axis_stat_tvalid``, ``dec*_push_ack`` and ``dec*_rel_req`` are low, ``m_axi_rready`` is low during ``rst_fab_n`` only, and ``pix_data``, ``pix_de``, ``pix_hsync`` and ``pix_vsync`` are low during ``rst_pix_n``. ``dec*_rel_base`` is a bundle and is not reset.

Pixel output
------------

All outputs are registered on ``clk_pix`` and carry two pixels a clock.

===================  =====  =======================================================
port                 dir    meaning
===================  =====  =======================================================
``pix_data[29:0]``   out    left (even) pixel
``pix_data[59:30]``  out    right (odd) pixel
``pix_de``           out    active video
``pix_hsync``        out    horizontal sync, active high
``pix_vsync``        out    vertical sync, active high
===================  =====  =======================================================

A pixel is ``{Cr[9:0], Cb[9:0], Y[9:0]}``, 10-bit 4:4:4 YCbCr, with Y in bits 9:0. ``pix_data`` is zero outside active video.

The timing comes from the ``H_TIMING`` and ``V_TIMING`` registers in pair clocks and lines. Pair clock 0 of a line is its first active pair, and line 0 of a frame is its first active line. ``pix_de`` is high on pair clocks 0 to ``h_active``-1 of lines 0 to ``v_active``-1. ``pix_hsync`` is high on pair clocks ``h_sync_start`` to ``h_sync_start``+``h_sync_width``-1 of every line. ``pix_vsync`` is high from pair clock ``h_sync_start`` of line ``v_sync_start`` for ``v_sync_width`` lines. The vsync event, at which settings and frame buffers change, is pair clock 0 of line ``v_sync_start``. After ``rst_pix_n`` the counters start at pair clock 0 of line 2160, the first blanking line of the reset values, and run on the reset totals (2200 pair clocks by 2250 lines) until the frame restart reloads the display settings. A counter that stands at or above its total, as after a reset followed by the reload of smaller totals, wraps to 0 at its next step.

The reset values give 3840x2160 at 60 Hz from a 297 MHz ``clk_pix``: 2200 pair clocks a line, 1920 active, and 2250 lines, 2160 active.

Underflow
~~~~~~~~~

Each line of the output FIFO starts with a marked pair. At pair clock 0 of each active line the output expects such a pair at the head of the FIFO, and the first line of a frame expects a frame-start mark too.

- If a pair is missing in the middle of a line, that pair and the rest of the line show ``FILL_COLOR``. The output then discards pairs until the next line-start mark, which it leaves at the head of the FIFO.
- If the expected mark is not at the head at pair clock 0 of a line, that line and every further line of the frame show ``FILL_COLOR``, and the frame restarts (see Frame restart) before the next frame.

Both cases set the underflow flag of the frame's status packet. A ``rst_pix_n`` that comes after an underflow in the same frame clears that frame's flag. Sync and ``pix_de`` timing never change.

AXI4 read master
----------------

``m_axi_`` is an AXI4 read master on ``clk_fab`` with the AR and R channels only.

======================  ====  ================================================================
port                    dir   meaning
======================  ====  ================================================================
``m_axi_arvalid``       out   address valid
``m_axi_arready``       in    address ready
``m_axi_araddr[39:0]``  out   byte address, always a multiple of 32
``m_axi_arid[1:0]``     out   plane: 0 main, 1 inset, 2 graphics
``m_axi_arlen[7:0]``    out   beats minus one, 0 to 7
``m_axi_arsize[2:0]``   out   always 5 (32 bytes)
``m_axi_arburst[1:0]``  out   always 1 (INCR)
``m_axi_rvalid``        in    read data valid
``m_axi_rready``        out   high at all times outside ``rst_fab_n``
``m_axi_rdata[255:0]``  in    read data, byte 0 in bits 7:0
``m_axi_rid[1:0]``      in    plane of the beat
``m_axi_rresp[1:0]``    in    response; bit 1 marks SLVERR and DECERR (see Read errors)
``m_axi_rlast``         in    ignored; beats are counted
======================  ====  ================================================================

A burst never crosses a 256-byte boundary, so it never crosses 4 KB. Beats of one ID must return in order; beats of different IDs may interleave in any order. An engine asks for a burst only when its fetch FIFO has room for every beat of it beyond the beats it is still owed, so ``m_axi_rready`` never has to fall.

When several engines want the address channel, the arbiter grants them round robin, starting after the engine granted last. The order of bursts of one engine is its fetch order. The order between engines is otherwise free, and a testbench must not depend on it.

Frame fetch
~~~~~~~~~~~

At each vsync event, every enabled plane that has a frame to show fetches the lines of its window, top to bottom. Line ``j`` of the window (0 to ``win_h``-1) is source row ``crop_y + j``, which starts at byte ``base + (crop_y + j) * stride``. Each line is fetched as whole 32-byte beats, from the beat that holds source pixel ``crop_x`` to the beat that holds pixel ``crop_x + win_w - 1``. Beats fetched for a frame are never used by a later frame.

Pixel ``crop_x + i`` of a line is read from the bytes at ``base + (crop_y + j) * stride`` plus its offset in the line, whatever the stride. A cropped line that runs past the end of its source row (``stride`` smaller than the bytes up to the beat of pixel ``crop_x + win_w - 1``) therefore shows the bytes that follow in memory, which are the first bytes of the next source row. The block does not check the stride against the crop.

==========  ==================  ==============  =========================
plane       format              pixels a beat   base
==========  ==================  ==============  =========================
main        V210 4:2:2 10-bit   12              shown frame of decoder 0
inset       V210 4:2:2 10-bit   12              shown frame of decoder 1
graphics    ARGB8888            8               ``GFX_BASE``
==========  ==================  ==============  =========================

In V210 each 16 bytes hold six pixels in four little-endian 32-bit words, each with three 10-bit fields in bits 9:0, 19:10 and 29:20: (Cb0, Y0, Cr0), (Y1, Cb2, Y2), (Cr2, Y3, Cb4), (Y4, Cr4, Y5). In ARGB8888 each pixel is a little-endian 32-bit word with B in bits 7:0, G in 15:8, R in 23:16 and A in 31:24. Graphics is premultiplied.

``stride`` must be a multiple of 32. ``crop_x``, ``win_x`` and ``win_w`` must be even (bit 0 is ignored), ``win_w`` and ``win_h`` at least 2, and every window must lie inside the active area. Pixels of a window outside the active area are undefined.

Compositing
-----------

Every output pixel at screen position (x, y) is computed as follows, in integers. ``>>`` is an arithmetic shift right (it rounds toward minus infinity), and ``clamp(lo, hi, v)`` limits ``v`` to the range.

Main and inset video
~~~~~~~~~~~~~~~~~~~~

A video plane covers (x, y) when it is enabled, has a frame to show, and ``win_x <= x < win_x + win_w`` and ``win_y <= y < win_y + win_h``. Its source pixel is ``s = crop_x + x - win_x`` on source row ``crop_y + y - win_y``. Y is that pixel's own sample. An even ``s`` takes Cb and Cr of sample ``s``. An odd ``s`` takes ``(C[s-1] + C[s+1] + 1) >> 1`` for each of Cb and Cr, except at the last pixel of the window's line (``x = win_x + win_w - 1``), which takes ``C[s-1]``.

Graphics color conversion
~~~~~~~~~~~~~~~~~~~~~~~~~

A graphics pixel (A, R, G, B, 8 bits each) becomes premultiplied YCbCr with signed chroma. For each row (Y, Cb, Cr) of the matrix, with coefficients ``cr``, ``cg``, ``cb`` and ``offset``::

    sum  = cr*R + cg*G + cb*B + offset*A
    Yp   = clamp(0, 1023, (sum + 128) >> 8)      (Y row)
    Cbp  = clamp(-512, 511, (sum + 128) >> 8)    (Cb row, likewise Crp)

Inset window
~~~~~~~~~~~~

Inside the inset window, with ``u = x - win_x``, ``v = y - win_y``, ``w = win_w``, ``h = win_h``, border width ``b`` and corner radius ``r`` (``r`` at most ``min(w, h) / 2``), the window unit gives an outer coverage ``co`` and an inner coverage ``ci``, each from 0 to 256.

A pixel lies in a corner when (``u < r`` or ``u >= w - r``) and (``v < r`` or ``v >= h - r``). There, in half-pixel units::

    dx = |2*min(u, w-1-u) + 1 - 2*r|
    dy = |2*min(v, h-1-v) + 1 - 2*r|
    d2 = dx*dx + dy*dy
    co = clamp(0, 256, 128 + (((4*r*r - d2) * aa_scale) >> 12))
    ci = clamp(0, 256, 128 + (((4*(r-b)*(r-b) - d2) * aa_scale) >> 12))   if r > b, else 0

Outside the corners ``co`` is 256, and ``ci`` is 0 when ``min(u, w-1-u) < b`` or ``min(v, h-1-v) < b`` and 256 otherwise. Outside the window both are 0. A good ``aa_scale`` is ``round(4096 * 128 / (2*r))``, which spreads the edge over about one pixel. The inset color is then, per component, ``I = (V*ci + BORDER_COLOR*(256 - ci) + 128) >> 8``, where V is the inset video pixel.

Blending
~~~~~~~~

``M`` is the main pixel where main covers (x, y), else ``BG_COLOR``. With inset alpha ``a`` from ``INSET_STYLE``::

    k  = (co * (a + (a >> 7)) + 128) >> 8            (0 when the inset does not cover)
    P  = (I*k + M*(256 - k) + 128) >> 8              (each of Y, Cb, Cr)

Where graphics covers (x, y), with ``g = A + (A >> 7)``::

    Y  = clamp(0, 1023, Yp + ((P.Y * (256 - g) + 128) >> 8))
    Cb = clamp(0, 1023, 512 + Cbp + (((P.Cb - 512) * (256 - g) + 128) >> 8))
    Cr = clamp(0, 1023, 512 + Crp + (((P.Cr - 512) * (256 - g) + 128) >> 8))

Elsewhere the output is ``P``.

Configuration stream
--------------------

``s_axis_cfg_`` is a 64-bit AXI4-Stream slave on ``clk_fab`` (``tvalid``, ``tready``, ``tdata[63:0]``, ``tlast``). ``tready`` is high outside reset.

A packet is one header beat and ``count`` data beats, with ``tlast`` on the last data beat. The header holds the first register index in bits 7:0 and ``count`` (1 to 255) in bits 15:8, and its other bits are ignored. Data beat ``k`` is written to register ``first + k``. Writes to an index above ``0x1b`` are ignored.

A packet enters the shadow set only whole, in the cycle that its ``tlast`` beat is accepted. A packet whose ``tlast`` comes on another beat than the last data beat, or whose header has ``count`` 0, is discarded whole, and so is every further beat up to and including the next ``tlast``.

At each vsync event the shadow set, if at least one packet has entered it since the last apply, becomes the active set. A packet whose ``tlast`` is accepted in the cycle of the vsync event waits for the next vsync. Every register takes effect for the frame that follows the vsync event. The frame that follows a change of ``H_TIMING``, ``V_TIMING`` or ``LINE_LEAD`` may show ``FILL_COLOR`` on some or all of its active lines, with its underflow flag set, because its line 0 can follow within a line of the event, and a change to a taller mode shows active lines before its line 0. The registers read by the pixel pipeline and the display side are copied into those domains during vertical blanking, before the next active line.

Registers
~~~~~~~~~

Every register is 64 bits wide. Bits not named read as zero and are ignored.

=====  ================  ==========================================================  ==============
index  name              fields                                                      reset value
=====  ================  ==========================================================  ==============
0x00   ``PLANE_EN``      [0] main, [1] inset, [2] graphics                           0
0x01   ``BG_COLOR``      [29:0] pixel shown where main is off                        Y 64, Cb 512, Cr 512
0x02   ``FILL_COLOR``    [29:0] pixel shown on underflow                             Y 64, Cb 512, Cr 512
0x03   ``COMMAND``       [0] flush table 0, [1] flush table 1                        0
0x04   ``DTIME0``        [63:0] display time loaded by flush 0                       0
0x05   ``DTIME1``        [63:0] display time loaded by flush 1                       0
0x06   ``FRAME_DUR0``    [31:0] display-time step of decoder 0 at each vsync         1
0x07   ``FRAME_DUR1``    [31:0] display-time step of decoder 1 at each vsync         1
0x08   ``MAIN_CROP``     [12:0] crop_x, [28:16] crop_y                               0
0x09   ``MAIN_WIN``      [12:0] win_x, [28:16] win_y, [44:32] win_w, [60:48] win_h   0, 0, 3840, 2160
0x0a   ``MAIN_STRIDE``   [15:0] bytes a source row                                   10240
0x0c   ``INSET_CROP``    as ``MAIN_CROP``                                            0
0x0d   ``INSET_WIN``     as ``MAIN_WIN``                                             0, 0, 960, 540
0x0e   ``INSET_STRIDE``  as ``MAIN_STRIDE``                                          2560
0x10   ``GFX_CROP``      as ``MAIN_CROP``                                            0
0x11   ``GFX_WIN``       as ``MAIN_WIN``                                             0, 0, 3840, 2160
0x12   ``GFX_STRIDE``    as ``MAIN_STRIDE``                                          15360
0x13   ``GFX_BASE``      [39:0] byte address, multiple of 32                         0
0x14   ``INSET_STYLE``   [7:0] alpha, [15:8] border width, [23:16] corner radius,    255, 0, 0, 0
                         [47:32] aa_scale
0x15   ``BORDER_COLOR``  [29:0] pixel                                                Y 940, Cb 512, Cr 512
0x16   ``CSC_Y``         [11:0] cr, [27:16] cg, [43:32] cb, [58:48] offset           187, 629, 63, 64
0x17   ``CSC_CB``        as ``CSC_Y``                                                -103, -347, 450, 0
0x18   ``CSC_CR``        as ``CSC_Y``                                                450, -409, -41, 0
0x19   ``H_TIMING``      [11:0] total, [27:16] active, [43:32] sync_start,           2200, 1920, 1964, 44
                         [59:48] sync_width (pair clocks)
0x1a   ``V_TIMING``      [11:0] total, [27:16] active, [43:32] sync_start,           2250, 2160, 2168, 10
                         [59:48] sync_width (lines)
0x1b   ``LINE_LEAD``     [11:0] pair clocks between a line request and the line      64
=====  ================  ==========================================================  ==============

Indexes 0x0b, 0x0f and 0x1c to 0xff hold nothing. ``COMMAND`` acts once, at the vsync event at which its packet applies, and then reads as zero in the active set. Coefficients are signed, with 1024 standing for 1.0, and offsets are signed 10-bit-scale values. The timing values must satisfy ``active`` < ``sync_start``, ``sync_start + sync_width`` <= ``total``, ``LINE_LEAD`` <= ``h_total - h_active``, and for frame restarts to complete in blanking, ``v_total - v_sync_start`` must be at least 2 lines.

The least ``LINE_LEAD`` is set by the clocks. A line request leaves the display side ``LINE_LEAD`` + 1 pair clocks before pair clock 0 of its line, and the line's first pair must be at the head of the output FIFO one pair clock before pair clock 0. The pair reaches the output FIFO at most 18 ``clk_core`` cycles after the request (2 to cross, 3 to start the line and 13 through the pipeline), and the head at the third ``clk_pix`` edge after that (2 to cross and 1 to load). ``LINE_LEAD`` must therefore be at least ``floor(18 * f_pix / f_core) + 3``, which is 8 with ``clk_core`` at 1.0 GHz and 7 in the 1.2 GHz grade, for a ``clk_pix`` of 297 MHz. With a shorter lead the first line of every frame misses its start, and every active line shows ``FILL_COLOR`` (see Underflow).

Status stream
-------------

``m_axis_stat_`` is a 64-bit AXI4-Stream master on ``clk_fab``. After each vsync event it sends one packet of seven beats on the frame that ended there. The packet is sent if the last beat of the previous packet is accepted no later than two clk_fab cycles after the event's cycle (see Read errors), and skipped otherwise. A skip counts in beat 0 of the next packet sent.

====  ==================================================================================
beat  fields
====  ==================================================================================
0     [31:0] frame number (1 for the first frame after ``rst_fab_n``, not restarted by ``rst_core_n`` or
      ``rst_pix_n`` alone), [47:32] packets skipped
1     [39:0] base of decoder 0's shown frame, also while main is disabled, and 0 while decoder 0 has shown no
      frame since ``rst_fab_n``, [47:40] main error beats
2     [39:0] base of decoder 1's shown frame, also while the inset is disabled, and 0 while decoder 1 has shown
      no frame since ``rst_fab_n``, [47:40] inset error beats
3     [39:0] graphics base of the frame, [47:40] graphics error beats
4     [15:0] main repeats, [31:16] main drops, [47:32] inset repeats, [63:48] inset drops, each the total
      after the selection at the vsync event that began the frame
5     [31:0] pixels issued in the frame
6     [31:0] active cycles of the frame, [32] underflow, [33] frame restarted, [34] configuration
      packet discarded (release 2.2), ``tlast``
====  ==================================================================================

Repeat and drop counts are totals since ``rst_fab_n`` and wrap at 16 bits. Pixels issued and active cycles are counted in ``clk_core`` from one vsync event to the next. An active cycle is a clk_core cycle in which a line has been requested and not fully issued, and issue is not blocked by output credit.

A ``rst_core_n`` that is low at a vsync event, or that begins after the event before the fabric has taken the core's figures of the frame that ended there, makes that frame's packet report 0 pixels issued and 0 active cycles. At the rated clocks, with the time counted from the clk_pix edge that begins pair clock 0 of line ``v_sync_start``, the figures are cleared by a ``rst_core_n`` that begins up to 2 ns after that edge and kept if it begins 6 ns after it or later. Between the two times either can happen. A ``rst_pix_n`` leaves the figures alone. The two figures cross to ``clk_fab`` together, so a packet carries both figures of its own frame or 0 and 0, and never the figures of another frame.

Read errors
~~~~~~~~~~~

The error beat counts in bits 47:40 of beats 1 to 3 are in every build of both speed grades from release 2.0 on, as they were in the ECO builds of release 1.3. In the release 1.2 build these bits read as zero and ``m_axi_rresp`` is ignored.

An error beat is an R beat accepted (``m_axi_rvalid`` and ``m_axi_rready`` high) with ``m_axi_rresp`` SLVERR or DECERR, that is with bit 1 set. It counts for the plane that its ``m_axi_rid`` names. Beats that a frame restart drops count too. The data of an error beat is still written into the fetch FIFO and shown as pixels, as for an OKAY beat, and ``m_axi_rlast`` stays ignored.

Each count saturates at 255. A beat counts in the packet of the first vsync event that the fabric side sees in the clk_fab cycle in which the beat is accepted or in a later one. A beat accepted in the event's own clk_fab cycle therefore counts in the packet of the frame that ended at that event, and a beat accepted in the next cycle counts in the following packet. The event's clk_fab cycle is the one in which a configuration packet's ``tlast`` would wait for the next vsync event. Seen at the ports, that cycle ends at the third clk_fab rising edge after the clk_pix rising edge that begins pair clock 0 of line ``v_sync_start``, which comes ``h_sync_start`` clk_pix cycles before the edge at which ``pix_vsync`` rises. The event crosses to clk_fab through two flops, so a clk_fab edge within their setup and hold window of that clk_pix edge, allowing for the insertion delays of both clocks (in a zero-delay simulation, an edge at the same instant), may or may not count, and the cycle then ends one clk_fab edge earlier or later.

When a packet is skipped, its error beats are not lost. They add into the counts of the next packet sent, which still saturate at 255.

``rst_fab_n`` clears the counts. Error beats that are not in a packet sent whole when ``rst_fab_n`` is asserted are never reported, including those of a packet that was being sent. A ``rst_core_n`` or ``rst_pix_n`` alone leaves the counts alone. The frame restart that it causes drops the owed beats, and error beats among them count in the packet of the frame in which they are accepted.

Discarded configuration packets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Bit 34 of beat 6 is set when at least one configuration packet has been discarded since the last packet sent, so that software can tell that its settings will never apply. It is in every build from release 2.2 on: release 2.2's ECO builds of both speed grades, release 2.3's compact derivative, and every level of release 2.4, built from the sources. Release 2.1 and earlier builds read it as zero.

A packet is discarded in these cases, and in no other:

==============================================  ====================================================
packet                                          beat at which the discard counts
==============================================  ====================================================
header beat that carries ``tlast``              the header
header with ``count`` 0                         the next ``tlast``, which ends the discarded beats
``tlast`` before the last data beat             that ``tlast``
last data beat without ``tlast``                the next ``tlast``, which ends the discarded beats
==============================================  ====================================================

A packet that writes indexes above ``0x1b`` is whole and is not discarded, even when all of its data beats fall above ``0x1b``. A discard counts once, at the ``tlast`` that ends it, even when its beats span one or more vsync events.

The discard counts in the packet of the first vsync event that the fabric side sees in the clk_fab cycle in which that ``tlast`` is accepted or in a later one, by the same rule as an error beat (Read errors). A discard whose ``tlast`` is accepted in the event's own clk_fab cycle is therefore reported in the packet of the frame that ended at that event, and one accepted in the next cycle in the following packet. The flag is taken into the packet at the same instant as the error counts.

When a status packet is skipped, its flag is not lost. It is reported in the next packet sent.

``rst_fab_n`` clears the flag and the packet parser. A discard that is not in a packet sent whole when ``rst_fab_n`` is asserted is never reported. After the reset the parser takes the next accepted beat as a header, so the beats that remain of a packet cut by the reset are parsed as a packet of their own. A ``rst_core_n`` or ``rst_pix_n`` alone leaves the flag and the parser alone. A flag pending at such a reset is reported in the first packet sent after the reset, by the rule above, which can be the packet before the one with bit 33 set.

Decoder ports
-------------

``dec0_`` belongs to the main plane and ``dec1_`` to the inset. Each has a push handshake, by which the decoder hands over a decoded frame, and a release handshake, by which the compositor hands a frame buffer back. Both are four-phase and asynchronous to every clock of the block.

====================  ====  ==============================================
port                  dir   meaning
====================  ====  ==============================================
``push_req``          in    a frame is offered
``push_ack``          out   the frame is taken
``push_base[39:0]``   in    frame buffer base, multiple of 32
``push_ts[63:0]``     in    presentation timestamp
``rel_req``           out   a frame buffer is released
``rel_ack``           in    the release is taken
``rel_base[39:0]``    out   base of the released buffer
====================  ====  ==============================================

Push: the decoder drives the bundle (``push_base``, ``push_ts``) and then raises ``push_req``. It holds the bundle until it sees ``push_ack`` high, then lowers ``push_req``. The port raises ``push_ack`` once the entry is in the table and lowers it after ``push_req`` falls. A push to a full table waits, with ``push_ack`` low, until a release frees an entry.

Release: the port drives ``rel_base`` and then raises ``rel_req``. It holds ``rel_base`` until it sees ``rel_ack`` high, then lowers ``rel_req``. The decoder lowers ``rel_ack`` after ``rel_req`` falls.

After ``rst_fab_n``:

- The tables are empty, and every buffer pushed before the reset counts as released, without a release handshake.
- If ``push_req`` is high when the port leaves its reset, which is up to four clk_fab cycles after ``rst_fab_n`` rises, the port answers it with ``push_ack`` without taking the entry, and lowers ``push_ack`` after ``push_req`` falls. That buffer counts as released too. A decoder must not raise ``push_req``, or lower a ``push_req`` that was high when ``rst_fab_n`` rose, in the four clk_fab cycles after ``rst_fab_n`` rises. The port may answer a request raised in those cycles in the same way, and may raise ``push_ack`` for one lowered in them after it has fallen. A request that rises later is an ordinary push.
- The port starts no release until ``rel_ack`` is low.

Buffer selection
~~~~~~~~~~~~~~~~

Each decoder has a table of ``TABLE_DEPTH`` entries (7 in this build) and its own display time. At each vsync event, for each decoder, in this order:

1. If the applied ``COMMAND`` flushes the table, every entry in the table is released and the display time is loaded from ``DTIMEn``. Otherwise the display time advances by ``FRAME_DURn``. A ``DTIMEn`` or ``FRAME_DURn`` applied at this vsync event is the one used.
2. The due entries are those whose timestamp is not later than the display time. Timestamps and display times are unsigned 64-bit numbers, and the display time wraps at 2^64. If there are any, the one with the greatest timestamp is shown from this frame on, and the other due entries are released as drops. Of entries with equal timestamps, the one pushed last wins. If none is due, the shown frame repeats.
3. The frame shown before a change is released once the new frame's fetch has begun, in this same vsync event. If the plane is not fetched in this frame (it is disabled, or a frame restart lasts), the frame is released without waiting for a fetch.

A shown frame holds no table entry. It stays owned by the compositor, a flush does not release it, and it is released only when another frame replaces it. A dropped or flushed frame keeps its entry until its release starts, one clk_fab cycle before ``rel_req`` rises. A replaced frame takes over the entry of the frame that replaced it until its release starts. With a decoder that is slow to acknowledge releases the table therefore takes fewer new frames. Selection and the step of the display time happen at every vsync event, whether or not the plane is enabled, and also while a frame restart lasts. A plane that has shown no frame since ``rst_fab_n`` is not fetched and reads as disabled.

A push counts at a vsync event only if its ``push_ack`` rises before the clk_fab edge that ends the event's cycle (see Status stream, Read errors). A push whose ``push_ack`` rises at that edge or later stays in the table, is not flushed at that event and is not due at it.

Releases go out one at a time. The order among drops and flushed entries, and between the releases of different vsync events, is free. The replaced frame of a vsync event goes out after the drops and flushed entries of that event.

Frame restart
-------------

A reset of any domain, or a frame-level underflow, restarts the frame in all three domains. The fabric side stops new bursts and waits for every owed beat, which it drops. The pixel pipeline stops issue and, once the pixels in flight have landed, empties the fetch FIFOs and the output FIFO. The display side keeps running and shows ``FILL_COLOR`` on active pixels. The vsync events that it gives meanwhile apply packets and select buffers as usual, and settings applied at such an event reach the display from the frame after it, loaded in vertical blanking. Once the flush has finished, the settings of the pipeline and the display side are loaded again from the active set, the display's in vertical blanking, and all three domains resume on the first vsync event after the last reset has ended and the flush has finished. The status packet of that frame has bit 33 of beat 6 set.

``rst_fab_n`` alone returns the active set to the reset values, so the restart gives the display the 3840x2160 reset totals. The next vsync event, the first at which new settings can apply, comes on those totals, up to one 3840x2160 frame (16.7 ms at 297 MHz) after the reload.

Scan and test
-------------

=================  ====  =======================================================
port               dir   meaning
=================  ====  =======================================================
``scan_en``        in    shift enable; 0 in functional mode
``test_mode``      in    test mode; reserved for the tester, drives no logic
``scan_in[7:0]``   in    chain inputs
``scan_out[7:0]``  out   last flop of each chain once the chains are stitched
=================  ====  =======================================================

Where requests meet
-------------------

===============================================================  ===============================================================
case                                                             outcome
===============================================================  ===============================================================
two or three engines want the AR channel                         round robin after the last grant; order otherwise free
a packet's ``tlast`` in the cycle of the vsync event             applies at the next vsync event
push and release on one table at once                            both proceed; a push waiting on a full table takes the entry
                                                                 that the release frees, after it is freed
equal timestamps among due entries                               the entry pushed last is shown, the others are drops
``push_ack`` at or after the edge that ends the event's cycle    the push stays in the table, is not flushed at that event and
                                                                 is not due at it
flush and a push in the same vsync event                         the push stays in the table; the flush releases only entries
                                                                 that were in the table before it
a reset during a push handshake                                  see Decoder ports
an error beat in the cycle of the vsync event                    counts in the packet of the frame that ended there
an error beat while the next packet is skipped                   counts in the next packet sent
===============================================================  ===============================================================
