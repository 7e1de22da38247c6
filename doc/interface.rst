Jeonju-DSC interface
====================

Jeonju-DSC has one clock, one synchronous reset and three valid/ready interfaces: the 128-bit input stream, which carries configuration packets and tiles, the 32-bit descriptor port, on which the engine requests tiles, and the 64-bit output stream. Every port is registered at the boundary and no path runs combinationally from an input to an output. The block has no software-visible registers. Everything that configures a pass arrives in-band as packets on the input stream.

Ports
-----

========================  =========  =====  ==================================================
Port                      Direction  Width  Function
========================  =========  =====  ==================================================
``clk``                   in         1      clock, 909 ps, rising edge
``rst_n``                 in         1      synchronous reset, active low
``in_valid``              in         1      input beat valid
``in_last``               in         1      last beat of a packet
``in_data``               in         128    input beat
``in_ready``              out        1      input beat accepted
``desc_valid``            out        1      tile request valid
``desc_data``             out        32     tile request word
``desc_ready``            in         1      tile request accepted
``out_valid``             out        1      output beat valid
``out_data``              out        64     output beat, eight result bytes
``out_ready``             in         1      output beat accepted
``scan_en``               in         1      scan shift enable, also the clock gates' test enable
``scan_in``               in         8      scan chain inputs
``scan_out``              out        8      scan chain outputs (tied low in the RTL)
========================  =========  =====  ==================================================

Handshakes
----------

A transfer takes place on a rising edge of ``clk`` at which valid and ready are both high. The engine's own valid signals (``desc_valid``, ``out_valid``) are never withdrawn before their transfer, and their data is held unchanged until then. While ``out_valid`` is low, ``out_data`` holds the last beat sent, and while ``desc_valid`` is low, ``desc_data`` holds the last word sent. Reset clears both, as given under Reset. ``in_ready`` may be low for any number of cycles, and the source may change or withdraw ``in_valid`` and ``in_data`` at any time; only transferred beats are read.

``in_ready`` never depends combinationally on ``in_valid``, and ``desc_valid`` and ``out_valid`` never depend on the corresponding ready. Back-pressure on the output stream stops the engine between pixels and groups through credits held against its output FIFO, so no beat is lost and the results do not change.

Packets
-------

Every packet starts with a header beat whose bits [7:0] give the type, and ends with ``in_last`` on its final beat. The number of beats of each type follows from the layer descriptor. In the lengths below, L is the number of live input channels, P = ceil(L/2) the number of compacted channel pairs, N the number of output channels, G = ceil(N/16) the number of output groups, and s the width of the tile's strip.

====  ======================  ==========================  ===========================================
Type  Packet                  Beats                       Accepted
====  ======================  ==========================  ===========================================
0x00  null                    1                           always, and discarded
0x01  layer descriptor        1                           while idle or configuring
0x02  channel-live bitmap     2                           directly after the descriptor
0x03  depthwise weights       1 + 2P                      directly after the bitmap
0x04  pointwise weights       1 + 2GP                     directly after the depthwise weights
0x05  pointwise table         1 + ceil(N/2)               directly after the pointwise weights
0x08  tile                    1 + ceil(ceil(s/2) P / 2)   while a tile request is outstanding
====  ======================  ==========================  ===========================================

Bits of a header beat that the tables below do not name are reserved and ignored. A pass is configured by the five configuration packets in the order of the table. The pass starts once the pointwise table has been written, and the engine then requests its tiles.

Layer descriptor
~~~~~~~~~~~~~~~~

===========  ========  ==========================================================
Bits         Field     Meaning
===========  ========  ==========================================================
[7:0]        type      0x01
[17:8]       width     image width W minus one (W = 1 to 1024)
[27:18]      height    image height H minus one (H = 1 to 1024)
[34:28]      strip     strip width S in output columns
[40:35]      outputs   number of output channels N minus one (N = 1 to 64)
[71:64]      dw_lo     depthwise clamp low bound, signed
[79:72]      dw_hi     depthwise clamp high bound, signed
[87:80]      pw_lo     pointwise clamp low bound, signed
[95:88]      pw_hi     pointwise clamp high bound, signed
===========  ========  ==========================================================

Channel-live bitmap
~~~~~~~~~~~~~~~~~~~

The second beat holds the channel-live bitmap: bit c is set when input channel c is live. L is the number of set bits, from 0 to 128. Live channels are numbered in ascending channel order, so live channel i is the channel of the (i+1)-th set bit, and compacted pair k holds live channels 2k and 2k+1.

The pass is refused when S is odd, S is 0, S is over 64, or (S/2) P is over 256, since a tile row of the strip would not fit one row buffer. The check is made when the bitmap has been received, whatever the cause. For a refused pass the engine sends the refused word (0xC000_0000, both the last and the refused flag set) on the descriptor port, requests no tile, and returns to idle, so that the remaining configuration packets of that pass are dropped as unexpected. The DMA returns no tile for the refused word and may then send the next pass's configuration.

Depthwise weights
~~~~~~~~~~~~~~~~~

After the header, word k (k = 0 to P-1) of the depthwise weight memory follows in two beats, bits [127:0] first and bits [255:128] second. In the word, a = 0 denotes live channel 2k and a = 1 live channel 2k+1, and tap t = 3 dy + dx weights input row y + dy - 1 and column x + dx - 1 for output pixel (y, x).

=============================  ==========================================
Bits of word k                 Field
=============================  ==========================================
[72a + 8t + 7 : 72a + 8t]      tap t of channel a, signed
[144 + 24a + 23 : 144 + 24a]   bias of channel a, signed
[192 + 16a + 15 : 192 + 16a]   scale of channel a, unsigned
[224 + 5a + 4 : 224 + 5a]      shift of channel a
[255:234]                      reserved
=============================  ==========================================

Pointwise weights
~~~~~~~~~~~~~~~~~

After the header come two beats for each group g = 0 to G-1 and, within it, each pair k = 0 to P-1: first the word of bank 0, then the word of bank 1. Bank b's word holds, in bits [16l + 8a + 7 : 16l + 8a], the weight from live channel 2k+a to output channel 16g + 8b + l (l = 0 to 7), signed. Weights for output channels N and above are ignored.

Pointwise table
~~~~~~~~~~~~~~~

After the header, beat e holds the entry of output channel 2e in bits [63:0] and that of channel 2e+1 in bits [127:64]. An entry holds the bias in bits [23:0] (signed), the scale in bits [39:24] (unsigned) and the shift in bits [44:40]. Bits [63:45] are reserved, and the second entry of the last beat is ignored when N is odd.

Tile
~~~~

A tile carries, in bits [127:64] of its header, the skip bitmap of one output row of the strip: bit c set means that output column x0 + c is skipped. Bits c of s and above are ignored. The header's bits [63:8] are reserved. Row-buffer words follow, two to a beat, the word with the lower address in bits [63:0]. The words are sent in address order, address j P + k for column pair j = 0 to ceil(s/2)-1 and pair k = 0 to P-1. When ceil(s/2) P is odd, bits [127:64] of the last beat are ignored. With L = 0 a tile is its header alone.

Word (k, j) holds, for q = 0 to 3 and a = 0 or 1, in bits [16q + 8a + 7 : 16q + 8a], the input pixel of the requested row at image column x0 + 2j - 1 + q and live channel 2k + a. Columns outside the image hold zero.

When L is odd, the second channel of the last pair (a = 1, k = P-1) does not exist. Every packet still carries it, in tiles, depthwise weights and pointwise weights, and its contents are arbitrary. The engine forces that channel's depthwise result to zero, so its bias, taps and weights never reach a result.

Tile requests
-------------

The engine requests the tiles of a pass one at a time, strip by strip from the left and, within a strip, input row 0 to H-1. Strip i starts at column x0 = i S and has width s = min(S, W - x0).

=======  =======  =====================================================
Bits     Field    Meaning
=======  =======  =====================================================
[9:0]    row      input row y, which is also the output row whose skip bitmap the tile carries
[19:10]  column   x0, the strip's first output column
[26:20]  width    s, the strip's width (1 to 64)
[29:27]  (zero)
[30]     refused  set only in the refused word
[31]     last     set on the last request of a pass, and in the refused word
=======  =======  =====================================================

The DMA answers each request with one tile packet, in order. At most one request is outstanding: the next one is sent only after the tile of the previous one has been received. A tile of the wrong length does not answer its request. It is discarded and the same request is sent again. The DMA must send no configuration packet of the next pass before a tile of the right length has answered the request marked last, repeated or not. A configuration packet that arrives earlier waits. The input buffer takes up to two beats of the waiting traffic, the packet's header and one beat more, and ``in_ready`` then stays low until the pass has ended. A pass ends after its last output beat or, when it has no live pixel, once its last tile has been taken and its rows processed. A configuration packet sent ahead of a tile that the pass still needs therefore stops the engine for good.

Output stream
-------------

Each live output pixel gives ceil(N/8) beats. Byte i of beat b (bits [8i + 7 : 8i]) is output channel 8b + i, and the bytes for channels N and above are zero. Pixels leave strip by strip, within a strip row by row from the top, and within a row from left to right, skipped pixels giving no beats. The output stream has no framing: the write-back knows the pass's descriptor and skip bitmaps.

Packet decoding
---------------

The decoder accepts a packet only in the state that expects it, and only with exactly the length of the table above. Any other packet is dropped: its beats up to and including the next ``in_last`` are accepted and discarded, and the state does not change. In detail:

- A null packet is discarded in every state.
- A layer descriptor received while idle or at any point of the configuration starts the configuration afresh.
- A configuration packet of a type already received in the configuration is dropped and writes nothing. Only a layer descriptor restarts the configuration.
- A configuration packet that arrives while a pass runs, that is from the end of the pointwise table until the end of the pass, waits in the input buffer. The buffer takes its header and one beat more, and ``in_ready`` then stays low. The packet is decoded in the idle state once the pass has ended.
- A tile is accepted only while a request is outstanding. A short tile (``in_last`` early) or a long one (no ``in_last`` on its last beat) is discarded, its remaining beats up to ``in_last`` are dropped, and the request is sent again. For a long tile the request is sent again a few cycles after the beat that should have carried ``in_last``, while the rest of the tile may still be arriving, so the DMA must take a request for a tile that it is still sending.
- A weight or table packet of the wrong length is dropped. Words that it wrote before the error was seen are written again by the packet that replaces it.

After every reset the decoder drops beats up to and including the next ``in_last``, because a reset may have cut a packet that the source then finishes. The source must therefore, after every reset, first finish any packet that the reset cut and then send a null packet, before the first layer descriptor. The null packet is dropped (or, when a cut packet was finished, discarded as a null packet), so a source that starts with the descriptor would lose it. The DMA must answer no tile request that was made before the reset.

Reset
-----

``rst_n`` is sampled on the rising edge of ``clk``. A reset stage registers it and drives the interior, while the three handshake registers (``in_ready``, ``desc_valid``, ``out_valid``) also see ``rst_n`` itself. Let E0 be the first edge that samples ``rst_n`` low and E1 the first edge that samples it high again. E1 is at least one cycle after E0.

========  ====================================================================================
Edge      Effect
========  ====================================================================================
E0        ``in_ready``, ``desc_valid`` and ``out_valid`` fall. A transfer that completes at E0 is
          counted by the other side, but the engine discards an input beat accepted at E0 and
          forgets a tile request taken at E0. An output beat taken at E0 is the last one of the
          abandoned pass. The reset stage asserts.
E0+1..E1  The interior is reset at every edge, memories aside. The handshake registers stay low.
          ``out_data`` is zero from E0+1 until the engine offers its next output beat, and
          ``desc_data`` until it offers its next descriptor-port word. The reset stage releases at
          E1.
E1+1      The handshake registers may rise, from reset state. ``in_ready`` rises here.
E1+2      The earliest edge at which an input beat can be transferred.
========  ====================================================================================

The handshake registers stay low while either ``rst_n`` or the reset stage is asserted, so a reset of a single cycle resets the interior before any handshake register can rise again. After reset ``desc_valid`` and ``out_valid`` stay low until a pass has been configured. Memory contents are undefined after reset and are never read before they are written.

Requests that meet
------------------

==================================================  ===================================================================
Case                                                Outcome
==================================================  ===================================================================
row-buffer slot read and fill                       never in the same cycle: the filling slot is not one of the three
                                                    read slots, and a slot is refilled only after the last pixel that
                                                    reads it has issued
weight or table write against a pass in flight      cannot happen: the input buffer takes up to two beats of the
                                                    configuration, and ``in_ready`` then stays low until the pass
                                                    has ended
configuration against a pass draining               waits in the same way
tile against a configuration in progress            dropped as unexpected
reset against an input transfer                     the beat taken at E0 is discarded, see Reset
reset against a descriptor-port transfer            the request taken at E0 is forgotten; the DMA must not answer it
reset against an output transfer                    the beat taken at E0 is delivered and is the last of the pass
back-pressure on the output stream                  ``out_valid`` and ``out_data`` hold, the engine stops issuing, and
                                                    the results are unchanged
back-pressure on the descriptor port                ``desc_valid`` and ``desc_data`` hold until the transfer
==================================================  ===================================================================

Scan
----

``scan_en`` high selects scan shift through eight chains, from ``scan_in[i]`` to ``scan_out[i]``, at up to 100 MHz. It also opens every clock gate. The chains are stitched after synthesis, so in the RTL ``scan_out`` is tied low and ``scan_in`` is unread. ``scan_en`` must be low in functional operation.
