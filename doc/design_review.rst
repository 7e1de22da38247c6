Jeonju-DSC design review
========================

The plan was reviewed against the requirements before design work started, by working concrete cases through it. A second review of the plan and requirements followed later. Each finding below is a failing case of the plan as it then stood, with the fix taken into the specification and the test or run that covers it. Testbench runs are named by their plusargs (for example ``case=shapes``), and the cases are described in the specification's test plan. The reset runs are ``case=reset,reset=config,tile``, ``case=reset,reset=request,stall``, ``case=backpressure,reset=output,pulse`` and ``case=shapes,reset=tile,request,stall,pulse``, where ``pulse`` is a reset of one cycle. Layout runs are numbered as in the run records.

=====  ========  ==========================================================  ==========================================================  ==========================================
ID     Severity  Failing case                                                Fix                                                         Test or run
=====  ========  ==========================================================  ==========================================================  ==========================================
R1     high      A strip of H output rows needs input rows -1 to H, but      Rows outside the image are never fetched and read as        ``case=shapes`` (heights 1, 2 and 3,
                 one tile per output row gave only H tiles, so output row 0  zero. A strip takes H tiles, tile r carries the skip        several strips, narrower last strip);
                 of the second strip read rows of the first.                 bitmap of output row r, and the next strip's first two      ``case=workload``
                                                                             tiles load during the last two rows.
R2     high      The input stream had no framing, so a reset in the middle   ``in_last`` ends every packet. After reset, and on an       ``case=errors``; the reset runs
                 of a weight packet with the DMA continuing made the next    unexpected type or length, the decoder drops beats up to
                 weight beat read as a header.                               and including the next ``in_last``.
R3     high      The next pass's configuration, queued ahead of a tile that  The last request of a pass is marked last, and no           every run of several passes; the
                 the current pass still needs, waits for a pass that can     configuration of the next pass may come before its          bench's assertion on the DMA rule
                 never drain.                                                answer.
R4     high      Depthwise word k was indexed by channel while tiles are     Word k holds compacted pair k in live order, like the       ``case=shapes`` (channel 1 dead,
                 compacted, so with channel 1 dead, channel 2 was filtered   tiles.                                                      alternate channels dead, straddling
                 with channel 1's taps.                                                                                                  pairs)
R5     high      With one pair and N = 16 the lanes finished 16 sums a       A group lasts max(ceil(L/2), ceil(n/8)) cycles, each lane   ``case=shapes`` (L = 0 to 3 with N = 1,
                 cycle against 8 requantized, and with L = 0 no group        has a result register, and L = 0 gives the bias alone.      8, 9, 16, 17, 64); ``case=backpressure``
                 ended.
R6     medium    S x ceil(L/2) <= 512 let an odd strip overflow a row        S is even and (S/2) ceil(L/2) <= 256, and any other         ``case=capacity,pacing,slots``
                 buffer (S = 9, L = 112 needs 280 of 256 words).             descriptor is refused.
R7     high      Behind the reset stage the handshake registers stayed live  The three handshake registers see ``rst_n`` directly, and   the reset runs
                 for a cycle after ``rst_n`` fell, so a beat was accepted    the interface gives the cycles exactly.
                 on the edge that reset the decoder.
R8     high      Clock gates closed while idle also closed during reset, so  Each gate's enable is forced on during reset and during     the four-state reset simulation; every
                 gated flops never saw their reset, and lane tables could    its unit's configuration writes.                            case (configuration before each pass)
                 not be written while idle.
R9     medium    The depthwise weight macro has a pin on every M4 track of   A placement blockage about 12 um deep along its pin edge,   the floorplan check; run 007,
                 two 12.3 um bands, and its 512 data nets and hold buffers   with read registers and hold buffers beyond it.             congestion map and picture of
                 crowd its pin edge.                                                                                                     the pin edge at global route
R10    medium    Two row buffers over the weight macro need 130.8 um of a    Three abutted row buffers in the west column, the fourth    the floorplan check; the outline
                 core about 133 um tall, and the outline moves at freeze.    over the weight macro, and a fallback below 128 um.         derivation at RTL freeze
R11    low       A full-scale sum times 65535 plus the rounding constant at  The product and rounding add are 41 bits wide.              ``case=arithmetic``; model unit tests
                 shift 31 overflows 40 bits, turning +127 into -128.
R12    low       A 24-bit bias plus 128 full-scale products can exceed the   Both accumulators wrap in two's complement, in the model    ``case=arithmetic``
                 24-bit accumulator.                                         as in the RTL.
R13    high      After reset the decoder drops the first packet, so a DMA    After every reset the source finishes any cut packet and    the reset runs (each starts with the
                 that starts with the layer descriptor loses it and hangs.   then sends a one-beat null packet, which is dropped; null    null packet); ``case=errors``
                                                                             packets are discarded in every state.
R14    medium    The flow leaves the reserved M7 tracks empty, but in the    The final database is also extracted with wires on every    ``scripts/reserved_track_timing.sh``
                 SoC they carry switching buses, so M7 nets beside them      reserved track, and setup and hold are closed on that       on the final and Vt databases, part of
                 gain capacitance and crosstalk that sign-off never saw.     copy; the hand-off timing views come from it.               ``make signoff``; first run in run 014,
                                                                                                                                         passed in runs 021, 026, 028, 036, 043
                                                                                                                                         and 044; worst +9.1 ps setup at SS (Vt
                                                                                                                                         database), +8.1 ps hold at FF (split
                                                                                                                                         case, run 044)
R15    high      With a reset of one cycle, ``out_valid`` could rise on the  The handshake registers stay low while ``rst_n`` or the     the ``pulse`` reset runs
                 edge that resets the interior, from an old non-empty FIFO,  reset stage is asserted.
                 and send a stale beat or tile request.
R16    high      A refused descriptor gave no sign at the ports, so a DMA    A refused pass sends one refused word (last and refused     ``case=capacity,pacing,slots``
                 that waits for the request marked last waited forever.      flags set), which the DMA does not answer.
R17    medium    For odd L the missing channel of the last pair was          Every packet pads the last pair with arbitrary values, and  ``case=shapes``, ``case=arithmetic``
                 undefined, and its padded bias and weights reached every    the engine forces that channel's depthwise result to zero.  (random padding)
                 output.
=====  ========  ==========================================================  ==========================================================  ==========================================
