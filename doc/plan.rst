Jeonju-DSC specification
========================

Jeonju-DSC is the depthwise-separable convolution engine of a camera SoC's NPU. One pass runs a 3x3 depthwise layer followed by a 1x1 pointwise layer on signed INT8 data, with up to 128 input channels and 64 output channels. Input channels that the channel-live bitmap marks dead, and output pixels that a row's skip bitmap marks skipped, cost no cycles. The block is one flat level, ``dsc``, with top module ``dsc_top``, built for ASAP7 at 1.1 GHz (909 ps) with seven SRAM macros. Ports, packet formats, handshakes and reset are given in the Jeonju-DSC interface document. This document gives the operation, arithmetic, memories, throughput, clocking and floorplan.

Operation
---------

A pass starts with five configuration packets on the input stream: the layer descriptor, the channel-live bitmap, the depthwise weights, the pointwise weights and the pointwise table. The engine then requests its tiles on the descriptor port and computes while the next tile arrives.

The image of W x H pixels is processed in vertical strips of S output columns. S is even and at most 64, and the last strip of a row may be narrower. Within a strip, output rows are computed from the top. The engine requests one tile for each input row of the strip, rows 0 to H-1, each covering the strip's columns plus one halo column on either side. Tile r also carries the skip bitmap of output row r. Rows outside the image are never requested, and the engine reads zeros in their place, so output row 0 needs tiles 0 and 1, and output row H-1 needs only tiles H-2 and H-1.

Tile data and depthwise weights hold live channels only, compacted and interleaved in channel pairs: compacted pair k carries live channels 2k and 2k+1. For each live output pixel, the skip-list walker issues one pair per cycle and sweeps the live list once for each group of 16 output channels. Group g holds n = min(16, N - 16g) output channels and lasts max(ceil(L/2), ceil(n/8)) cycles, so a pixel takes exactly the bound given under Throughput. With L = 0 each group gives the requantized bias alone.

Each cycle the two depthwise engines compute the 3x3 window of the two channels of the issued pair, and the sixteen pointwise lanes multiply both depthwise results by their weights and add them to their running sums. Lane l works on output channel 16g + l. At the end of a group each lane's sum moves to its result register, and the requantizer turns the sixteen results into two output beats of eight bytes.

Results leave on the output stream in raster order of live pixels within the strip, N bytes per pixel in channel order, in ceil(N/8) beats of 64 bits. The last beat of a pixel is padded with zeros.

Arithmetic
----------

The depthwise result of live channel i at output pixel (y, x) is::

    acc = wrap24(bias[i] + sum over dy, dx in 0..2 of tap[i][3 dy + dx] * in[y + dy - 1][x + dx - 1][i])
    d[i] = requant(acc, scale[i], shift[i], dw_lo, dw_hi)

where ``in`` is zero outside the image. When L is odd, the missing second channel of the last pair gives d = 0. The pointwise result of output channel o is::

    acc = wrap24(bias[o] + sum over live channels i of d[i] * w[o][i])
    out[o] = requant(acc, scale[o], shift[o], pw_lo, pw_hi)

wrap24 keeps the low 24 bits as a two's-complement number. Both accumulators wrap in this way, in the model as in the RTL, since a 24-bit bias plus 128 full-scale products can exceed 24 bits. Both stages requantize alike:

=========  =======================================================  =========
Step       Operation                                                Width
=========  =======================================================  =========
multiply   p = acc * scale, acc signed, scale unsigned              41 bits
round      r = p + 2^(shift-1), or r = p when shift is 0            41 bits
shift      q = r >> shift, arithmetic (rounds half up)              41 bits
saturate   t = q limited to [-128, 127]                             8 bits
clamp      t limited below by lo, then above by hi                  8 bits
=========  =======================================================  =========

The product and rounding add are 41 bits wide, so neither overflows at a full-scale sum (-2^23) with scale 65535 and shift 31. The clamp range [-128, 127] leaves the value unchanged and [0, 127] gives ReLU. When lo is above hi the result is hi.

Units
-----

================  ========================  ===================================================================
Unit              Module                    Function
================  ========================  ===================================================================
packet decoder    ``dsc_decoder``           parses packet headers, holds the layer descriptor and bitmap,
                                            decides refusal, writes weights, tables and tiles into their
                                            memories, and drops unexpected packets
skip-list walker  ``dsc_walker``            searches the live bitmap for the next two live channels each
                                            cycle and gives their prefix-sum compacted pair address; finds
                                            the next live pixel of the row in zero cycles
tile scheduler    ``dsc_tile_sched``        sends the tile requests, keeps one tile in flight ahead of compute,
                                            tracks which row buffer holds which input row, and has the next
                                            row job waiting before the current row ends
depthwise         ``dsc_dw_engine`` x 2     3x3 multiply-accumulate of one channel at one pixel per cycle,
                                            bias and requantization
pointwise lanes   ``dsc_pw_lane`` x 16      two products per cycle, 24-bit running sum with bias preload,
                                            result register, one output channel per group
requantizer       ``dsc_requant``           eight requantization units, one per output byte, with the scale
                                            and shift of every output channel
output            ``dsc_out``               output FIFO, credits and the output stream
clock gates       ``dsc_clock_gate``        wrapper of the ASAP7 integrated clock gate
================  ========================  ===================================================================

The walker's search is a single-cycle loop by requirement: two find-first steps on the remaining live mask, and the mask update that clears both channels. Pair k and the mask straddle the two 64-bit bitmap segments without a lost cycle. The compacted pair address is the running count of pairs issued in the sweep. The walker also gives the second-channel-valid flag, which is low only for the missing channel of an odd L, and the depthwise engine forces that result to zero.

The lane accumulate is the second single-cycle loop: two registered products, the running 24-bit sum, and the preload of the group's bias. The accumulator takes the next group's bias on the group's last cycle, while the finished sum moves to the result register, so the loop itself is a carry-save step and one 24-bit prefix adder. Each lane holds the bias of its output channel in each of the four groups. The requantizer's unit i holds the scale and shift of output channels 8m + i (m = 0 to 7). Everything else is pipelined for 909 ps: every SRAM output, every port and both ends of every fan-out net longer than about 60 um are registered. The row-buffer read slots are selected by one-hot selects registered a stage ahead, and each depthwise engine registers its nine window bytes before the multipliers. Each lane registers both depthwise results at its input, so the fan-out from the engines to the sixteen lanes is one register-to-register net.

The wide adders (the lane loop, the 24-bit depthwise sum and the requantizer's 41-bit rounding add) are Kogge-Stone adders in ``dsc_prefix_adder``, whose carry-tree levels carry a keep attribute. Without it, synthesis rebuilt them as ripple-carry chains and the lane loop missed the period by 130 ps at placement.

The lane count is a parameter, ``LANES``, fixed at 16 by capacity. Each pointwise bank word holds the weights of one pair for eight lanes, and a bank has 256 words. With 64 output channels, 64/LANES groups of up to 64 pair words must fit in 256 words, which needs LANES of at least 16. Fewer lanes would also cut the throughput bound in proportion.

Memories
--------

================================  ====================  =====  =================================================
Role                              Macro                 Count  Contents
================================  ====================  =====  =================================================
row buffers (tile and line)       ``fakeram_256x64``    4      one input row of the strip each, word (k, j)
depthwise weights                 ``fakeram7_64x256``   1      word k: taps, bias, scale and shift of pair k
pointwise weights                 ``fakeram_256x128``   2      bank b, word 64g + k: pair k, lanes 8b to 8b+7
================================  ====================  =====  =================================================

Word formats are given in the interface document. A row-buffer word (k, j) holds pair k at input columns 2j-1 to 2j+2 of the strip, so one word holds the window columns of output columns 2j and 2j+1. A row of a strip takes ceil(s/2) P words, at address j P + k, which must not exceed 256. Hence S = 8 at L = 128, S = 16 at L = 64, and S = 64 at most. A layer descriptor with odd S or a larger product is refused.

The four row buffers form a ring. While output row y is computed, two hold input rows y-1 and y (the line buffers), one holds row y+1 (the current tile) and one is being filled with row y+2 (the next tile). Row r of a pass lives in buffer (number of tiles requested before it) mod 4. After each row the roles move one place. The last output row of a strip reads only two buffers, so tiles 0 and 1 of the next strip load during the last two rows, and only the first strip of a pass waits for two tiles. Each cycle the depthwise engines read one word from each of the three read buffers, which is the whole 3x3 window of both channels of pair k. The filling buffer takes one write per cycle, so a tile beat of two words takes two cycles.

Every macro is single-ported with no write mask. Weights and tables are written only while the engine is idle. A row buffer is either read or written in a cycle, never both, and a buffer is refilled only after the last pixel that reads it has issued. Memory contents are undefined after reset and are never used before they are written.

The depthwise weight macro, ``fakeram7_64x256``, is shipped with an empty stub. Its behavioral model in the RTL follows the other fakeram models' pins and timing: read data on ``rd_out`` one edge after ``ce_in`` with the address, written data replacing the word.

Throughput
----------

A live pixel takes max(ceil(L/2) ceil(N/16), ceil(N/8)) cycles. Skipped pixels and dead channels take none. The engine keeps to this bound from each live pixel A to the next live pixel B of the pass, within a row, across a row or strip change and across rows whose pixels are all skipped, while the output stream is not stalled and the tile that B's row needs last has its last beat transferred at least 26 cycles before the edge that transfers A's first output beat. For B in output row r that tile is input row r + 1 of B's strip, or row r when r is the strip's last row. Tiles come in request order, so the earlier ones are in by then as well. The 26 cycles are the decoder's 5 from a tile's last beat to its receipt, 2 for the next row job to load and be taken, and 19 from the last pair of a pixel's first group to its first output beat. The four row buffers hold input rows r - 1 to r + 2 while output row r runs, so the tile can be in time across one skipped row only where A's row is the strip's first row or B's row is its last, and across two only where both hold. A new group starts on the cycle after the last pair of the previous one, and the next pixel on the cycle after the last group.

The sustained workload is one pass with C = 128 and L = 96 live channels, N = 64, a 32 x 16 image in strips of S = 10, and a quarter of the pixels skipped. The testbench counts the cycles from the edge that transfers the layer descriptor's beat to the edge that transfers the pass's last output beat, sums the bound over the pass's live pixels, and prints ``FIGURE throughput_pct X`` with X = 100 times the bound over the cycles. The requirement is X of at least 90.

Clock, reset and test
---------------------

There is one clock, ``clk``, at 909 ps. All interfaces are synchronous to it. Reset ``rst_n`` is synchronous and active low. A reset stage registers it and drives a buffered tree to the interior, while the three handshake registers also take ``rst_n`` itself into their next-state logic. The interface document gives the cycles.

Clock gates (``dsc_clock_gate``, wrapping the ASAP7 ICG cell) stop each lane, each depthwise engine, the requantizer and the weight write path when they are idle. Each of these enables is forced on during reset and while its unit's configuration is written, so that every gated flop sees its reset and its writes.

Registers without a reset that load only on a rare event have gates of their own, and the enable of each is the registers' load condition. Every such gate takes the ungated clock, never the output of another gate. A register group written entry by entry has one gate per entry where an entry holds 64 flops or more, so that an entry is clocked only on its own write and needs no hold multiplexer.

========================================  =======================================  ===========================================
Gate                                      Registers                                Enable
========================================  =======================================  ===========================================
``u_out.slots[e].u_clock_gate``           output FIFO entry e (64 flops, 22)       ``beat_valid`` with the write pointer on e
``u_tile_sched.skips[s].u_clock_gate``    skip bitmap of ring slot s (64, 4)       ``tile_received`` with ``fill_slot`` on s
``u_tile_sched.u_row_gate``               row job waiting for the walker (73)      ``job_ready`` with no job waiting, the
                                                                                   walker idle or ``pixel_end``
``u_walker.u_pixel_gate``                 columns left, column, slots (78)         ``row_accept || pixel_end``
``u_decoder.u_descriptor_gate``           layer descriptor fields (65)             ``load_descriptor``
``u_decoder.u_bitmap_gate``               channel-live bitmap (128)                ``load_bitmap``
``u_decoder.u_check_gate``                pair count and refusal check (157)       ``config_state == CONFIG_CHECK``
``u_decoder.u_skip_gate``                 skip bitmap of the arriving tile (64)    tile header taken for an open request
``u_decoder.u_row_gate``                  row-buffer write address and data (72)   ``write_row``
``lanes[l].u_pw_lane.u_table_gate``       bias table of lane l (96)                table write to an output of lane l
``u_requant.units[i].u_table_gate``       scale and shift entries of unit i (168)  table write to an output of unit i
========================================  =======================================  ===========================================

The walker takes the waiting row job when it is idle or on the last pixel of its row, and the next job loads on the same edge. A row whose pixels are all skipped is retired by the scheduler and never reaches the walker, and its ring slots are released when the last live row ahead of it ends. The row gate opens on the wider condition in the table, which leaves out the zero test of the columns that ends a row, so a hold multiplexer keeps the waiting job. The check registers keep their own check steps behind their gate. The registers at the ports (the input skid buffer, ``out_data`` and ``desc_data``) stay on the ungated clock, because a gate in their clock path would move them away from the mean clock arrival that the port budgets count from. Every gate's test enable is ``scan_en``.

======  ===============  ==============
Mode    Clock            Case analysis
======  ===============  ==============
func    ``clk``, 909 ps  scan_en = 0
shift   ``clk``, 10 ns   none
======  ===============  ==============

The shift mode leaves ``scan_en`` free, so that both of its values are timed at 10 ns and ``scan_en`` itself is timed as an input with the shift mode's 5 ns budget, to the scan enable of every scan flop and the test enable of every clock gate. Held at 1, it would stop OpenSTA from passing a clock edge through any clock gate, and the registers behind the gates would have no clock in that mode. The place stage reads the shift constraints on the placed netlist and stops unless ``check_setup`` is clean, every register has a clock edge and every scan enable and clock gate test enable has a setup and hold check.

Every flop is replaced by a scan flop after synthesis and stitched by location into eight balanced chains from ``scan_in[i]`` to ``scan_out[i]``. The scan ports are declared in the RTL, with ``scan_out`` tied low there.

Test plan
---------

The testbench replays the cases in ``tests/cases``. They are generated from fixed seeds by ``model/gen_cases.py`` with the reference model ``model/dsc_model.py``, which follows this specification and the interface document. A case holds the input beats of each pass, the tile requests that the engine must send, the tiles that answer them and the output beats that it must return. The testbench compares every descriptor-port word and every output beat. For each pass it also has the throughput bound, the sum over live pixels of max(ceil(L/2) ceil(N/16), ceil(N/8)), against which it checks the cycle count. Between consecutive live pixels of a pass it also checks that the first output beats are exactly the bound apart, wherever the Throughput section promises it: the output stream stayed ready from the first beat to the second and had been seen empty since its last stall, and the tile that the second pixel's row needs last came in 26 cycles or more ahead. It prints how many pairs it checked within rows, at row changes, at strip changes and across skipped rows, and a run can require a least number of each (``+min_checks``).

Pixels, taps, weights, biases, scales, shifts and skip bitmaps are random. So are the reserved bits of every header and word, the unused half of the last beat of a tile or pointwise table, the weights for output channels N and above, and every byte and field of the missing channel when L is odd. The engine must ignore all of them. Before a case is written, the model decodes its beats with its own packet decoder, runs the passes from the decoded memories and checks the requests and results against a direct evaluation of the arithmetic. The unit tests in ``model/test_model.py`` compare the requantizer, the 24-bit wrap, the packet fields and a single-pixel pass with values worked by hand.

Every case starts with a null packet, since it starts after a reset. The source sends a pass's configuration beats, answers its requests, and sends the next pass's configuration as soon as the request marked last has been answered or the refused word has been seen. The figures below are those printed by ``python3 model/gen_cases.py``.

============  ======  ========  ============  ============  ==================================================
Case          Passes  Requests  Output beats  Bound         Contents
                                              (cycles)
============  ======  ========  ============  ============  ==================================================
workload      1       64        3,072         73,728        the sustained workload
shapes        39      2,200     1,129         2,866         live and output counts, image shapes, dead channels
arithmetic    119     155       1,460         3,280         requantizer extremes, clamp ranges, wrapped sums
capacity      17      42        140           3,000         descriptors at capacity and refused descriptors
errors        3       26        66            88            bad, unknown and misplaced packets
reset         1       10        90            300           plain pass for the reset tests
backpressure  7       67        1,059         1,438         short groups that stall on the output stream
channels      776     776       3,582         8,694         live sets that exercise every step of the search
pacing        15      106       4,941         6,013         light layers with bounds of 1 to 8 cycles a pixel
slots         5       44        4,416         4,416         all-skipped rows at each point of the slot release
============  ======  ========  ============  ============  ==================================================

The workload is the pass of the throughput requirement: 96 live channels at random positions among 128, N = 64, a 32 x 16 image in strips of 10, 10, 10 and 2 columns, 128 of the 512 pixels skipped at random, and ReLU on the depthwise stage.

The shapes case runs every combination of L = 0, 1, 2 and 3 with N = 1, 8, 9, 16, 17 and 64, on images one to three rows high and up to 11 columns wide, most of them in several strips with a narrower last strip of odd or even width. Twelve passes follow with chosen live sets: channel 1 dead, only the odd channels live, only the even channels live, one live channel in each bitmap segment, pairs that straddle the two segments, live channels in one segment only, and 115 channels live. Two passes reach the ends of the request fields, one 1024 columns wide in 16 strips and one 1024 rows high.

The arithmetic case exposes the depthwise results through an identity pointwise layer. Channels set the requantizer at full-scale sums (-2^23 and 2^23 - 1) with scale 65535 and shift 31, scale 0, shift 0 with scale 65535, ties at shift 1 of both signs, and a sum of full-scale products that wraps at 24 bits in each direction. The same settings are then applied to the pointwise stage, including a pass with all 128 channels live whose pointwise sums wrap. The depthwise stage is run with the clamp ranges [-128, 127], [0, 127] (ReLU) and [40, -40], whose lo is above hi, and the pointwise stage with [-128, 127], [0, 127], [10, -10] and the narrow range [-5, 9].

The capacity case runs three descriptors exactly at capacity, (S/2) P = 256 with S = 8, 16 and 64, and one with S = 2 and all channels live. Between them come eight refused descriptors: one pair over capacity (S = 16, L = 65), the smallest product over capacity (S = 12, L = 86, 258 words), odd S (S = 9 with L = 112, and S = 3), S = 0, S = 66, S = 64 with P = 9, and S = 127. Each refused descriptor is followed by the rest of its configuration packets, which must be dropped, and then by a valid pass.

The errors case sends null packets between packets, unknown types 0x06, 0x48, 0x81 and 0xFF of one to three beats, a descriptor and a bitmap of the wrong length, a short and a long packet of each weight and table type followed by the correct one, tiles while idle, while configuring and while the previous pass drains, and configuration packets out of order. Descriptors restart a configuration after its depthwise weights and after its pointwise weights. Requests are answered by short tiles, by long tiles and by a tile of another strip's length, each followed by the repeated request and the correct tile. The last pass has no live channel, so its tiles are headers alone.

The pacing case runs fifteen light layers whose bounds of 1 to 8 cycles a pixel show any lost cycle between pixels: one to six rows, one to four strips, and rows whose pixels are all skipped where the four row buffers can still take the next tile in time. Its first two passes are W = 16, S = 16, N = 64 and L = 0, three rows high and four rows high with row 1 skipped. With L = 0 a tile is its header beat alone, so the tiles keep ahead even at a bound of 1. It runs in the capacity run (``+case=capacity,pacing,slots``), which requires at least 1,500 checks within rows, 36 at row changes, 12 at strip changes and 10 across skipped rows.

The slots case tests the release of the four row buffers around rows whose pixels are all skipped. Such a row job never reaches the walker, and its slots are counted for release at one of three points: when it steps while a live row waits for the walker, when it steps in the cycle that the walker takes the waiting row, and when it is retired at once with no row waiting or running. The case reaches each point with more tiles to follow in the pass, so a slot released early lets a request overwrite a tile that a live row still reads, which shows in the output beats, and a slot never released stops the requests, which the watchdog reports. Its five passes have N = 64 and L = 4, so that a tile of 5 or 9 beats arrives well within a row of 64 or 128 cycles: the third row of an eight-row strip skipped while the first row runs, the first row of the second of five strips two rows high, the third of eight strips one row high, the second row of the first and third of five strips two rows high, and the first row of an eight-row strip. It runs in the capacity run after the pacing case.

The reset case is a single pass of 8 x 5 pixels in two strips with L = 10 and N = 20. The testbench replays it after each reset that it applies.

The backpressure case runs passes of zero to five live channels with N = 64, 17 and 16, in which most pixels give as many output beats as they take cycles, so that back-pressure on the output stream stops the engine.

The channels case runs one-pixel passes whose live sets place the two channels that each search step clears in every pair of aligned blocks of the search, at every distance and offset, in both bitmap segments and across their boundary, together with sparse random sets of 1 to 12 live channels and sets that reach channels 0, 63, 64 and 127. Each set is made odd where needed, so that a wrong mask update shows in the last pair's missing channel. The arithmetic and shapes cases also hold passes with small data in which some output channels have scale 1 and shift 0, so that every accumulator bit reaches the output byte, random clamp bounds at both stages, and an image taller than 256 rows with live channels and live pixels in its lower rows.

Coverage of the design review findings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ==========================================================================================
Finding  Covered by
=======  ==========================================================================================
R1       shapes (heights 1, 2 and 3, several strips with a narrower last strip), workload
R2       errors (unknown types, wrong lengths, unanswered tiles), reset (resets in mid-packet)
R3       every case of several passes, with the next configuration sent as early as the rule allows
R4       shapes (channel 1 dead, alternate channels dead, one live channel per segment, straddling
         pairs), channels
R5       shapes (L = 0 to 3 with N = 1, 8, 9, 16, 17 and 64, cycle count against the bound)
R6       capacity
R7       reset (each port reset in mid-traffic, a transfer in the first cycle after reset)
R8       the four-state reset simulation, and every case, which writes the configuration before each pass
R9, R10  the floorplan check and the global-route congestion probe (run records 007 and 008)
R11      arithmetic (full-scale sums with scale 65535 and shift 31 at both stages)
R12      arithmetic (depthwise and pointwise sums that wrap)
R13      every case (a null packet after each reset), reset runs
R14      ``make reserved-tracks`` (run 014: setup holds, hold misses, open)
R15      the reset runs of kind pulse (a reset of one cycle during output traffic)
R16      capacity (the refused word, then the next configuration)
R17      shapes, arithmetic and channels (random padding of the missing channel when L is odd)
=======  ==========================================================================================

The reset case serves the reset and port-timing tests, and the backpressure case the tests of back-pressure on the output stream.

The mutants check of the sign-off tool draws 30 mutants over all modules and 20 in control logic. On the RTL and cases of this test plan it catches 28 of 30 and 18 of 20. The survivors were compared with the RTL cycle by cycle at the ports over all twelve runs. A stuck bit on the hold input of a pointwise bank's read register, a widened weight-path clock-gate enable and an extra depthwise-weight write on the beat where a wrong-length packet is detected change no port in any cycle, because the registers involved are read only after a real read or before a rewrite. A stuck ``table_odd`` in the decoder writes the ignored table entry N and delays the first tile request by one cycle. The interface fixes no latency from the pointwise table to the first request, so no test holds that cycle.

Size
----

The lane count sets most of the area. The first synthesis of the full RTL gave 99,034 cells and 19,357 um2, of which 7,174 um2 are the seven macros (run 002 in the run records). The plan's estimate of about 50,000 placed cells and 6,000 um2 of cells was about half of that: the flops and the multipliers of sixteen lanes, two depthwise engines and ten requantization units account for most of the difference. The planned size is therefore about 100,000 cells. After the timing fixes of run 008 the synthesized netlist holds 111,588 cells and 20,380 um2, including 11,138 flops, and the kept prefix adders account for most of the growth. Scan replacement, the clock tree and timing repair add to it.

Synthesis names only registers, clock gates and macros after their unit, and ``scripts/unit_size.py`` counts every other cell with the unit whose cells read its output. With the pruned prefix adders and the gates of the idle registers (run 041) the synthesized netlist of release 1.2 holds 99,627 cells and 12,431.1 um2 of standard cells, 11,961 cells and 927.4 um2 fewer than release 1.1's (run 033), with the same 11,138 flops. The present RTL, with the row job's change, synthesizes to 99,219 cells (run 044). In it the tile scheduler takes 2,185 cells and 434 flops (1,637 and 424 in release 1.2) and the walker 2,941 cells and 259 flops (2,981 and 260), and the other units differ by up to 3.3% as synthesis maps them afresh (``scripts/unit_size.py``, 11,147 flops in all). By unit for release 1.2, with each flop also counted at the area of the scan flop that replaces it:

=======================  =========  ========  ======  ==========  ===============
Unit                     Band       Cells     Flops   Area (um2)  With scan flops
=======================  =========  ========  ======  ==========  ===============
pointwise lanes 0 to 7   lanes 0-7  15,721    1,544   1,936.1     2,048.6
pointwise lanes 8 to 15  east       15,771    1,544   1,931.5     2,044.1
requantizer              east       32,230    2,891   3,902.2     4,112.9
output FIFO              east       5,195     1,489   767.0       875.6
depthwise engines        depthwise  18,120    916     2,168.6     2,235.4
decoder                  control    4,711     1,164   689.4       774.2
walker                   control    2,981     260     344.4       363.3
tile scheduler           control    1,637     424     234.0       264.9
row-buffer wrappers (4)  depthwise  981       260     143.2       162.1
weight wrapper           depthwise  1,048     235     127.6       144.8
bank 0 wrapper           lanes 0-7  452       129     65.6        75.0
bank 1 wrapper           east       446       129     65.8        75.2
top level                control    334       153     55.7        66.8
all standard cells                  99,627    11,138  12,431.1    13,243.0
=======================  =========  ========  ======  ==========  ===============

Floorplan
---------

The block is one flat level. Data enters on the west edge and leaves on the east edge, and the floorplan follows it in four bands: control (decoder, walker, tile scheduler), the depthwise engines, lanes 0 to 7, and lanes 8 to 15 with the requantizer and the output FIFO. The seven macros stand in three columns between the bands, each with its pin edge facing the logic that uses it. The floorplan stage places every macro by its master and instance name, so the figures below follow the netlist.

Outline
~~~~~~~

The die is 1.4 times as wide as it is tall. The core lies 2.16 um inside the die on every side, which is a whole number of rows (0.27 um) and of M4 tracks (0.048 um), so that macros placed on a 2.16 um grid have their pins on M4 tracks. The core is sized so that cells and macros fill 53% of it. Flops are counted at the area of their scan flops, because scan replacement follows the floorplan. With a core height h and the margin m, the core width is 1.4 (h + 2m) - 2m, and h solves 1.4 h^2 + 0.8 m h = A / 0.53 for the cell and macro area A. The height is rounded up to a row and the die width up to a site (0.054 um).

============================================  ==========================
Item                                          Value
============================================  ==========================
standard cells, flops as scan flops           14,170.4 um2
macros (4 x 702.2, 1 x 1,556.1, 2 x 1,404.5)  7,174.0 um2
core at 53%                                   40,272.6 um2
core                                          238.356 x 169.020 um
die                                           242.676 x 173.340 um
utilization after rounding                    52.98%
============================================  ==========================

The figures are those of the synthesized netlist of run 008 in the run records. They moved with the RTL until RTL freeze, when the outline was fixed, and the floorplan stage now holds that die whatever the netlist. A later netlist changes only the utilization: with the pruned prefix adders the cells and macros fill 52.38% of the core (run 039).

Macros
~~~~~~

The fakeram macros have all their signal pins on one vertical edge, which is the west edge in orientation R0 and the east edge in MY. Macros are placed on the 2.16 um grid and flush with the core's south edge, except where a column is centered.

=============================  =================  ======  =========  ==========================================
Instance                       Macro              Orient  Pin edge   Place
=============================  =================  ======  =========  ==========================================
``u_row_buffer_0/u_macro``     fakeram_256x64     MY      east       west column, on the core's south edge
``u_row_buffer_1/u_macro``     fakeram_256x64     MY      east       west column, 2.16 um above row buffer 0
``u_row_buffer_2/u_macro``     fakeram_256x64     MY      east       west column, 2.16 um above row buffer 1
``u_row_buffer_3/u_macro``     fakeram_256x64     R0      west       east column of the depthwise band, at the top
``u_dw_weight_ram/u_macro``    fakeram7_64x256    R0      west       east column of the depthwise band, at the bottom
``u_pw_bank_0/u_macro``        fakeram_256x128    R0      west       middle column, centered vertically
``u_pw_bank_1/u_macro``        fakeram_256x128    MY      east       middle column, abutted east of bank 0
=============================  =================  ======  =========  ==========================================

The three row buffers stand 2.16 um apart, one step of the macro grid, and need 130.32 um of core height. Abutted, each upper row buffer's first data pin lay at the lower one's obstruction, closer than the M4 spacing, and the router left a marker there (runs 013 and 015). Below 132.32 um the floorplan stage stops, because the specification's fallback arrangement (row buffers two and two, the weight macro in the west band with a second read register stage) is then needed. Row buffer 3 and the weight macro together need 88.8 um, which leaves a channel of at least 35 um between them at the present height. The pointwise banks are 84 um tall and leave about 40 um above and below.

The width left for logic is the core width less the macro columns (83.41 um), a 2 um halo on each side of each column (10 um, the weight macro's west halo lying inside its keep-out) and the 12 um keep-out, 132.9 um in all. The macro columns were placed at RTL freeze with this width shared in proportion to the first estimate of each band's cells (control 6, depthwise 6, lanes 0 to 7 8 and the east band 15 thousand), which gives bands of 22.8, 22.8, 30.4 and 57.0 um, and they are frozen with the outline. Row width is taken by cell area, so the bands are derived again from the unit table under Size, with flops at their scan flops' area. Each band's width is 132.9 um times its share of the 13,243.0 um2:

=========  ==========================================  ==========  ======  =======  =======
Band       Units                                       Area (um2)  Share   Derived  Frozen
=========  ==========================================  ==========  ======  =======  =======
control    decoder, walker, tile scheduler, top level  1,469.2     11.1%   14.7 um  22.8 um
depthwise  engines, row-buffer and weight wrappers     2,542.3     19.2%   25.5 um  22.8 um
lanes 0-7  lanes 0 to 7, bank 0 wrapper                2,123.6     16.0%   21.3 um  30.4 um
east       lanes 8 to 15, bank 1 wrapper, requantizer  7,107.8     53.7%   71.3 um  57.0 um
           and output FIFO
=========  ==========================================  ==========  ======  =======  =======

At the derived widths every band would hold its cells at 59% of its rows. The frozen east band is 14.3 um narrower than its units need and would hold them at 74%, while the control and lane bands would hold theirs at 38% and 41%. The netlist of run 039, before the gates, gave 15.2, 24.2, 21.1 and 72.5 um, and release 1.1's the same within 0.3 um. No region holds a unit in its band, so the global placer spreads the east band's units west, over the rows above and below the pointwise banks and into the lane band. A region for the requantizer and the output FIFO at the derived 51.4 um of the east edge kept the requantizer's registers within 49 um in x, but left lanes 8 to 15 no room beside their bank, spread the FIFO over the core's height and took the worst register input at placement from -2.9 to -40.4 ps. A region for the FIFO alone at the output pins fenced the lanes and the requantizer out of it and took that figure to -23.0 ps (run 039). Placed freely, the FIFO's entries already stand within 43 by 58 um at the output pins.

Halos, keep-out and rows
~~~~~~~~~~~~~~~~~~~~~~~~

Rows stop 2 um short of every macro, so no cell lies within 2 um of one. Row pieces shorter than 14 um beside a macro are removed. The depthwise weight macro has a pin on every M4 track of two 12.3 um data bands, so a placement keep-out 12 um deep runs along its pin edge over the macro's height and its halo, and the rows under it are removed as well. Its read registers and hold buffers therefore sit at least 12 um from the pin edge. Tap cells (TAPCELL_ASAP7_75t_R) stand at the ends of every row piece and at most 25 um apart inside it.

Pins
~~~~

The pin map is fixed in the floorplan stage, so the hand-off LEF does not move with the netlist. Each bus is in bit order from south to north, and each interface faces the unit that uses it. The input stream spans the decoder's rows in the control band, the descriptor port the tile scheduler's, and the output stream the output FIFO's in the east band. Each ``scan_in[i]`` and ``scan_out[i]`` stands at the height of chain i's band, so that a chain's first and last links are short. Heights are those of the placement of run 013, and a pin is snapped to the nearest track of its layer.

============================================================  ======  =====  ==========  =================
Ports, south to north                                         Edge    Layer  Pitch (um)  First pins (um)
============================================================  ======  =====  ==========  =================
``scan_in[0]``, ``scan_in[1]``                                west    M4                 21.0, 50.0
``in_valid``, ``in_last``, ``in_data[0:127]``, ``in_ready``   west    M4     0.384       60.0
``scan_in[5]``, ``scan_in[6]``, ``scan_in[7]``                west    M4                 122.0, 135.5, 155.0
``scan_in[2]``, ``scan_en``, ``rst_n``, ``scan_in[3]``        west    M6                 70.032, 74.0, 77.0, 80.0
``desc_valid``, ``desc_data[0:31]``, ``desc_ready``           west    M6     0.448       84.0
``clk``                                                       west    M6                 101.968
``scan_in[4]``                                                west    M6                 106.0
``out_valid``, ``out_data[0:63]``, ``out_ready``              east    M4     0.384       120.0
``scan_out[0]`` to ``scan_out[7]``                            east    M6                 21.0, 50.0, 70.032, 87.0, 105.0, 122.0, 135.5, 155.0
``VDD``, ``VSS``                                              top     M9                 straps
============================================================  ======  =====  ==========  =================

Heights count from the die's south edge to the pin's centre line. Each signal pin is 0.084 um long and one wire wide (0.024 um on M4, 0.032 um on M6).

The stream buses take M4 at eight tracks a pin (0.384 um), so that 131 input pins cover 50 um, the height of the decoder's rows (about 61 to 110 um), and 66 output pins cover 25 um inside the output FIFO's (about 113 to 152 um). Seven free tracks between pins leave room for the top level's wires to spread and for the block's own escape routing. The descriptor port is on M6, where it can share the decoder's height with the input stream, at seven tracks a pin (0.448 um), which spreads its 34 pins over the tile scheduler's 15 um. The clock pin is on M6 for its lower resistance, with no other pin within 3.9 um, beside the control band. ``rst_n`` and ``scan_en`` feed buffer trees from the west edge next to the clock, and the scan pins change only in slow shift cycles.

Power grid
~~~~~~~~~~

=========  ==========  ===========  ===========  ==============================================
Layer      Direction   Width (um)   Pitch (um)   Role
=========  ==========  ===========  ===========  ==============================================
M1, M2     horizontal  0.018        0.54         rails on the row boundaries
M5         vertical    0.024        5.376        VDD and VSS on M5 tracks three apart
M6         horizontal  0.032        0.896        VDD and VSS on two adjacent M6 tracks
M7         vertical    0.032        5.376        VDD and VSS on the two free tracks of one group
M8         horizontal  1.6          5.4          straps, 1.0 um apart
M9         vertical    1.6          25.2         straps and block pins, 1.0 um apart
=========  ==========  ===========  ===========  ==============================================

Every strap from M5 to M7 is one track wide and lies on a routing track. M7 allows no width between 0.032 and 0.16 um, and a reserved track every 0.192 um leaves room for one track-wide strap only. The rails climb to the M5 straps through single-cut stacks (V2 to V4) on the rails of their own net. The M5 straps stand on every third M5 track (0.012 + 0.144 n um), where the stacks' M3 landings come within 3 nm of an M3 track, 0.1 to 0.25 um east of the M7 pair. The M6 straps, one pair every 14 tracks, join M5 to M7 with one V5 and one V6 cut at each crossing of the same net, and the M7 straps reach M8 through 21 V7 cuts. The M8 to M9 arrays use a V8 pitch of 0.114 um (14 by 14 cuts), which keeps them within the cut spacing rules. The macros' M4 supply stripes reach the M5 straps that cross them through V4 cuts.

The V5 cuts are the kit's own ``VIA56``, placed by the grid stage at every crossing. pdngen builds no single V5 cut between straps one track wide, because the layer gives only an end-of-line enclosure. An earlier grid (run 013) stacked single cuts from M2 straight to M7 at every rail, and each stack's M6 landing, 0.054 um tall and centred on the row boundary, lay off the M6 tracks and cut into the tracks beside it. The detailed router could not clear them (172 of its 177 markers).

The pitches are set by the static drop of 2% (14 mV at 0.7 V). With the platform's parasitic settings for M1 to M7 and their vias (for example 46 ohm/um on M2, 19.3 ohm/um on M5, 12.5 ohm/um on M7, 11.8 ohm per V5 and 8.2 ohm per V6 cut), and 10 ohm/um at minimum width on M8 and M9, which the platform leaves out, a cell current density j gives a worst drop of about 679 ohm um2 times j: 54 in the rails between straps, 138 in the V2 to V4 stack, 10 along M5 between M6 straps, 96 in the V5 and V6 cuts of one crossing, 14 along M6 to the M7 strap, 245 along M7 between M8 straps, 107 along M8 between M9 straps and 15 in the V7 and V8 arrays. The limit is then about 21 uA/um2, or 14 uW/um2 at 0.7 V. The M6 pitch keeps the single V5 and V6 cuts of a crossing below a sixth of the drop, and the straps take 2 of every 14 M6 tracks, which leaves M6 ample room, since global routing used 9.6% of it in run 011. A 256x128 macro at 5 mW draws 5.1 uA/um2 through its M4 stripes and adds about 2 mV in its V4 cuts and straps. These are estimates for choosing the pitches. The drop itself is checked at sign-off with the workload's power.

Reserved M7 tracks
~~~~~~~~~~~~~~~~~~

The top level owns every third M7 track across the block. M7 tracks lie at 0.016 + 0.064 n um from the die's west edge, and the reserved ones are n = 0, 3, 6 and so on, at 0.016 + 0.192 k um. The block's M7 track grid holds only the other two tracks of each group (0.080 + 0.192 k and 0.144 + 0.192 k), so the routers and the grid's straps never use a reserved track. No M7 shape and no V6 or V7 cut of the block comes within 0.048 um of a reserved track's centre line (half the wire width plus the M7 spacing), so a top-level wire there stays legal. The block has no routing blockage on those tracks, and the hand-off LEF leaves them unobstructed. The reservation takes a third of the M7 capacity, and the straps take 2 of the remaining 56 tracks in every 5.376 um.

In the SoC the reserved tracks carry switching buses at minimum spacing, so every M7 wire of the block has a bus beside it on one side at least. The final database is therefore also extracted in a copy with a wire on every reserved track, setup and hold are closed on that copy with the buses switching in the same and in the opposite direction, and the hand-off timing views and SPEF are written from it.

Routing layers
~~~~~~~~~~~~~~

Signals and the clock route on M1 to M7 (M2 to M7 for routing, M4 to M7 for the clock). M8 and M9 carry only the power grid.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.tcl`` holds the placed database to this section: utilization at the start (52.5% to 53.5%), aspect 1.4 within 0.005, macro pin edges and column arrangement, halos, the keep-out and its rows, pin edges and layers, the routing layer settings, signal wiring no higher than M7, and the reserved M7 tracks (track grid and every M7, V6 and V7 shape). It also traces the scan chains in the stitched database, through any buffers and inverters on their links, and requires eight chains from ``scan_in[i]`` to ``scan_out[i]`` that hold every scan flop once and differ in length by at most one flop, no flop without scan, no chain ending on the reset stage, and ``scan_en`` on the scan enable of every scan flop and clock gate.

Implementation
--------------

Synthesis runs in OpenROAD-flow-scripts, and every later stage is a script of the project's in ``flow/``. Each stage starts from the database of the one before and writes its own, and ``make`` runs a stage again only when the hash of its inputs changes.

==============  ======================  ===============================================================
Stage           Database                Work
==============  ======================  ===============================================================
1_synth         ``1_synth.v``           synthesis at SS, all three Vt flavours mapped
2_1_floorplan   ``2_1_floorplan.odb``   outline, macros, keep-outs, rows, taps, tracks
2_2_scan        ``2_2_scan.odb``        every flop replaced by its scan twin
2_3_pdn         ``2_3_pdn.odb``         power grid
3_place         ``3_place.odb``         cells that drive nothing removed, placement, port buffers,
                                        setup repair, check of the shift constraints
3_stitch        ``3_stitch.odb``        scan chains stitched by location
4_cts           ``4_cts.odb``           clock tree, setup repair at SS, hold repair at SS and FF
5_1_groute      ``5_1_groute.odb``      global route, repair on routed estimates
5_2_repair      ``5_2_repair.odb``      slew, load and hold repair with margins on routed estimates
5_3_droute      ``5_3_droute.odb``      detailed route
5_4_eco         ``5_4_eco.odb``         repair on extracted parasitics, every signal net routed again
5_5_vt_repair   ``5_5_vt_repair.odb``   Vt swaps on extracted wires: port register clocks, slew drivers,
                                        hold, setup with buses on reserved tracks
6_final         ``6_final.odb``         fill cells, DEF, netlist and GDS
==============  ======================  ===============================================================

Scan chains
~~~~~~~~~~~

The scan flops are cut into eight horizontal bands of equal count, one chain to a band, and each band is walked west to east in columns 8 um wide, up and down in turn. A chain therefore starts near its ``scan_in`` pin on the west edge and ends near its ``scan_out`` pin on the east edge. Each scan port has a buffer of its own. The SDFH scan flops have only an inverted output, so a chain inverts once per flop, and a chain of odd length inverts from end to end. ``scripts/scan_shift.sh`` shifts a pattern through all eight chains of a gate-level netlist and checks each chain's length and polarity at its ``scan_out``.

Clock tree
~~~~~~~~~~

``clk`` enters on M6 at the west edge, 102 um above the south edge. The SDC drives every input port from a BUFx2, which took 108 to 124 ps and left a 230 ps slew at SS when it drove the wire to a tree root near the die's centre (run 031). A BUFx24 root buffer therefore stands within 1 um of the pin, so the port drives one short wire. The tree is built after stitching, in two parts: a trunk that the flow builds from the placement, and region trees below it that the tree builder makes.

Every register and SRAM clock pin belongs to a region with one head. A clock gate's registers are cut at the median across the longer side until every region fits within 40 um and holds at most 120 registers (a half keeps at least 24), and each region gets a copy of the gate with the same enable and test enable at the centre of its registers. The ungated registers are cut the same way, and each of their regions is headed by an RVT BUFx2, whose delay into a region's load is close to the RVT ICGx1's (26.1 against 23.6 ps at SS, run 038), so that gated and ungated branches match. The trunk runs from the root buffer to the heads: a BUFx24 at the centre of all heads, four BUFx16f and sixteen BUFx16f taps, where each trunk buffer splits its heads at the median in x and then in y and stands at their centre, so that the buffers of one level drive the same number of heads wherever the heads crowd. The tree builder then builds only the nets below the heads, with their trunk left as built.

=====================  ==============================================  ============================================
Part                   Set by the flow (``flow/cts.tcl``)              Built on the present RTL (run 042, measured)
=====================  ==============================================  ============================================
root                   BUFx24 within 1 um of the ``clk`` pin           as set, 141 um to the trunk's centre
regions                at most 40 um and 120 registers; gates copied,  164 gates from the netlist's 77, 35 ungated
                       ungated regions under an RVT BUFx2              regions
trunk                  BUFx24, 4 BUFx16f, 16 BUFx16f taps, heads       segments of 79 to 117 um, 15 to 61 um and
                       split at the median                             1 to 76 um from the taps to the heads
region trees           tree builder on the heads' nets only: cluster   two levels each, a region root and its
                       size 16, diameter 20 um, 40 um between          leaves; 1,074 leaves
                       buffers, BUFx4 to BUFx16f, root BUFx12f
buffer sizes           leaves and region roots by load, 40 ps at SS    leaves BUFx4 (1,043) and BUFx8 (31)
                       within a 60 ps slew; each region root then
                       towards the median branch
SRAM clock pins        a BUFx12f each, fed from the net above a leaf   as set
                       buffer
branch balancing       one BUFx2 (about 20 ps at SS) per step at a     107 BUFx2
                       branch's input, four passes at most
=====================  ==============================================  ============================================

The settings come from the regions: 120 registers make at most eight leaves of 15 under one region root, which the tree builder's own stop criterion gives, and 16 sinks of 0.47 fF with about 25 um of wire make the 12 fF that a BUFx8 drives in 40 ps at SS. With regions this small the tree builder clusters none of them, so the cluster size and diameter bind only on a larger net (run 038). BUFx8 and BUFx4 were left out of release 1.1's tree because behind them the gates' tree drove up to 62 fF at a 107 ps slew; the gates now hang on the trunk, and the leaves drive 9 to 12 fF. Clock wires are estimated on M5 and routed on M4 to M7, where the block's M7 track grid leaves the reserved tracks free.

The tree builder would give the SRAMs a shallow tree of their own, clocked well ahead of the registers, and an SRAM clock pin loads its leaf with 25 fF. A flop therefore stands in for each SRAM clock pin while the tree is built, so that the pin belongs to a leaf cluster of the register tree. The SRAM then takes a BUFx12f of its own, fed from the net above that cluster's leaf buffer, so that it is clocked at the same level as the registers beside it. Equivalence proves clock gates as enables, so copies of a gate need no entry of their own.

After the tree and the first setup repair, every branch head (a clock gate, an ungated region's buffer, or an SRAM's buffer) is timed at SS on the placement estimate, and the region root below each head is sized to bring its branch towards the median branch. The target is the latest head's mean arrival less 12 ps, and each head earlier than that gets one BUFx2 at its clock input for every 20 ps it lacks, in up to four passes, legalised after each. A head whose own net also drives clock cells gets none, since a delay there would move the branches below it too. The target is fixed before the first pass, while the buffers of each pass also move the latest branch: in run 031 the latest mean rose from 416.7 to 419.4 ps after the first pass, and the branch means ended at 394.8 to 419.4 ps, 24.6 ps apart rather than the 22 ps of the band and half a step. Then setup is repaired again and hold for the last time. Finally each scan chain keeps its flops and ends but takes them leaf net by leaf net, in the order of their mean place in the chain, so that most scan links join flops of one leaf cluster. On run 026's placement this cut the links between leaf nets from 6,460 to 1,118. The chain list for the scan shift test is written by this stage.

The tree is held to these figures:

========================================================  ============  ===================================
Figure                                                    Target        Derivation
========================================================  ============  ===================================
late spread among register and SRAM clock pins at SS       60 ps         branch means within 25 ps (the
on the routed wires                                                     12 ps band, half a 20 ps step and
                                                                        3 ps by which the latest branch
                                                                        moved), 20 ps inside a region,
                                                                        15 ps for routing
mean insertion at SS, routed                              400 ps        root at the pin, three trunk
                                                                        stages, the head and two stages
                                                                        below it to every register
mean insertion at FF, routed                              260 ps        about 0.62 of SS, as in release 1.0
port registers' arrival against the mean, either corner   45.45 ps      sign-off's port skew, 5% of the
                                                                        period
hold buffers from the tree to the ECO stage               at most       release 1.1 (runs 033 and 036),
                                                          1,284         as the repair steps count them
clock network power on the workload, sign-off at TT       9.9 mW        release 1.0's (run 028)
========================================================  ============  ===================================

On the routed wires of the present layout (run 044) the tree measured a late spread of 40.0 ps at SS and 25.1 ps at FF, mean insertion of 378.3 ps at SS and 241.9 ps at FF, port registers within 18.9 ps of the mean, 1,117 hold buffers as the repair steps count them (674, 19, 421 and 3 from the tree to the ECO stage) and 4.59 mW of clock network power. On those of release 1.2 (run 043) it measured a late spread of 38.7 ps at SS and 33.2 ps at FF, mean insertion of 339.1 ps at SS and 211.9 ps at FF, port registers within 17.7 ps of the mean, 1,066 hold buffers (731, 3, 258 and 74 from the tree to the ECO stage) and 4.42 mW of clock network power.

After the tree the functional constraints are read again, so that the port budgets count from the mean clock arrival at the registers. Setup is repaired at SS and hold at SS and FF together. ``scripts/report_clock.tcl`` reports insertion, spread and skew at one corner a session, and ``scripts/picture_clock.tcl`` draws the nets between clock cells over the floorplan.

The flow leaves ``scan_en`` free, so that hold repair also covers the shift paths from each flop to the next flop's scan input. Its setup at the functional period is excluded from repair, because ``scan_en`` changes only between shift cycles at 10 ns. Sign-off holds it at 0 in the functional mode and times it in the shift mode. The Vt stages time its hold paths as the repair stages do.

Routing and closure
~~~~~~~~~~~~~~~~~~~

Global routing uses a capacity adjustment of 0.25 on M2 to M7, and timing is repaired on its parasitics (setup with 10 ps of margin, hold with 5 ps). The 5_2_repair stage then repairs on the same estimate with the margins that the routed block needs: slew and load with 10% against the Liberty limits, and hold with 15 ps; its hold buffers may use setup slack down to 0 ps on the estimate, which reads setup about 18 ps worse than the routed wires at SS (run 024). Only new and resized cells move, and the VSS M7 strap ends are extended past their V7 cuts before the detailed route. The estimate does not carry the route's hold and slew closely enough for the route alone: in run 026 the route after this stage left hold at -8.7 ps at FF with buses on the reserved tracks and 31 scan-enable pins over their slew limit. After the detailed route, the 5_4_eco stage therefore extracts the wires, splits in two each net of at least 8 loads whose slew on the extracted wires lies within 20% of the limit (``repair_design`` judges slew on its own wire estimate, which left two scan-enable nets of 75 and 84 loads at 307 and 320 ps and let them miss the limit at FF after the reroute, run 035), repairs slew and load with 20% margin, setup with 12 ps and hold with 15 ps with only new and resized cells free to move, removes the wires of every signal net and routes them again from the global route's guides (runs 018, 019 and 034 rerouted only the changed nets: the router holds every wire it is given fixed for its first three passes, so the new cells' nets stopped at M2 shorts against unchanged wires, and opening the nets around them spread the markers and lost an untouched pin's access point). The earlier repair leaves this stage fewer misses to repair. The clock tree stage moves each leaf buffer that stands more than 20 um from the centre of its registers to that centre, since such leaf wires set the clock slew at the registers (runs 021 and 023: up to 67.8 ps at TT against the 60 ps limit, on lane 12's gated branch). The 5_5_vt_repair stage then changes cells only to twins of another flavour, which have the same footprint, so that no wire moves. First, the buffer that clocks a register on a port path more than 40 ps after the mean clock arrival at SS or FF (late arrivals with derates, which read about 12% further from the mean than sign-off's measure) goes to SLVT, and one that clocks such a register more than 40 ps before it goes to RVT; sign-off holds these registers within 5% of the period of the mean. Then it times the routed database with a bus on every reserved M7 track in the split switching case of R14 (see the reserved-track section) at SS and FF. The driver of each net with a slew or load miss goes to SLVT; the data cells on the worst path of each endpoint under 0 ps of hold go to RVT where setup keeps its margin; and each cell on a worst path under 9 ps of setup slack goes to its SLVT twin. Setup swaps that bring a hold, slew or load miss are undone. The final stage adds fill cells (no decap, since decap cells placed after routing can break M1 spacing) and streams the GDS from the DEF with the kit's cell layouts. The fakeram macros have no layout, so their cells in the GDS are empty.

Margins against a rebuild
~~~~~~~~~~~~~~~~~~~~~~~~~

Empty builds of one commit on one machine repeat each other through the repair stage at 2, 3, 4 and 14 threads: their DEF, netlists and logs are equal, and only the order inside the databases follows the numbering of some tie-off buffers in the synthesized netlist, which placement removes. An empty build of release 1.1 at 14 threads on another machine of the same kind (run 040) gave every stage key of run 036 and the same final and Vt DEF and netlists, byte for byte. Builds have parted elsewhere: run 026 and the rebuild of release 1.0 (run 030), both at 14 threads, and run 025 at 12 threads. Where they part could not be traced. Every release build runs at 14 threads (``RELEASE_CORES``), because the detailed route and the ECO stage were not compared at other thread counts.

Each margin below is given with the figure that it covers. The repair, ECO and Vt repair margins were set in release 1.0 before the spread between builds was known, and are held against it here.

======================  ======  ==============================================================================
Margin                  Value   Figure it covers
======================  ======  ==============================================================================
setup, Vt repair and    9 ps    the 3.5 ps by which R14's check reads a port path worse than the stages' own
Vt stages, split case           timing (run 040: the check loads one corner a session, so the port budgets
                                count from another register, clocked 3.5 ps later in the split case), and the
                                5.1 ps by which sign-off's setup at SS differed between builds (+11.7 and
                                +16.8 ps, runs 026 and 030); 8 ps in releases 1.0 and 1.1
setup, ECO stage        12 ps   release 1.0's value. After the stage the extracted wires read +11.8 ps and
                                sign-off +13.5 ps (run 036), and builds differ by 5.1 ps, so the margin leaves
                                about 7 ps after a worse build
hold, repair, ECO and   15 ps   the ECO stage's reroute lost about 10 ps of hold against the wires that it
Vt repair stages                had repaired on (runs 020 to 025, run 026's record), and sign-off's hold at FF
                                differed by 5.2 ps between builds (+5.1 and +10.3 ps, runs 026 and 030)
slew and load, ECO      20%     10% left a scan-enable pin at 0.3364 ns at FF (run 024), and two nets of 75
stage                           and 84 loads read 307 and 320 ps on the extracted wires of run 035, which
                                ``repair_design`` judges on its own estimate
port registers, Vt      40 ps   sign-off's port skew limit of 45.45 ps, with derated late arrivals reading
repair stage                    about 12% further from the mean than sign-off's measure; run 030 read 47.7 ps
======================  ======  ==============================================================================

Own checks
~~~~~~~~~~

The sign-off command judges function, logic, layout, decks and timing. The project's own scripts report what it does not measure.

=====================================  ================================================================
Script                                 Measures
=====================================  ================================================================
``scripts/scan_shift.sh``              shift through every chain of a gate-level netlist
``scripts/reset_xcheck.sh``            four-state reset simulation in Icarus, no unknown control output
``scripts/report_utilization.tcl``     cell, tap, fill and macro areas and utilization
``scripts/report_clock.tcl``           clock insertion delay and skew at one corner a session
``scripts/check_m7_reserved.tcl``      no shape of the block on a reserved M7 track
``scripts/report_vt.tcl``              Vt mix by cell count (SLVT at most 28%, RVT at least 30%)
``scripts/report_leakage.tcl``         cell leakage at TT by Vt flavour, macros apart
``scripts/check_unloaded_cells.tcl``   no cell whose outputs drive nothing, tie cells aside
=====================================  ================================================================

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the GDS, an abstract LEF, Liberty timing models at SS and FF, the scan-inserted netlist, SPEF and the SDC into ``build/views``. The LEF obstructs M1 to M6 over the block and M7 in stripes that leave every reserved track and 0.048 um on each side open, and ``scripts/check_lef_tracks.py`` holds it to that. Each Liberty model is written in a session with only its own corner loaded, from a copy of the functional SDC without ``set_driving_cell``, because the timing model would otherwise count the driving cell into every arc.
