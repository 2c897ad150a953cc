Design review
=============

The plan was reviewed once before design work, against the requirements and
the plan alone, by working concrete cases through it. This table keeps each
finding, its severity, the fix that the plan and this specification carry, and
the test or run that covers it. A covering item that has not yet run is marked
as open. The rows from the fourteenth on come from cases worked through the
design once it existed. Of these, the six ahead of the last five were already
handled by this specification, and the table names the test that now shows
it. The last five were found by directed simulation at the top's ports and by
reading the crossings, and were mended in the RTL and the constraints.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - The lower-right arm could not hold its partitions: with Q = 196 um,
       180 um partitions plus a 24 um band needed 204 um, and their short
       edges face north and south into the band.
     - serious
     - Partitions of about 84 x 172 um, a 30 um band, Q about 210 um.
       ``u_part2`` and ``u_part3`` face their pins north into the band,
       which carries their buses to the inner corner.
     - The floorplan check in CI (``scripts/check_floorplan.py``: pin sides,
       channels, outline); placed timing of the reduction and stack paths from
       ``u_part3`` at the top.
   * - The accumulators were cleared only by the reduction, so after power-up
       or a core reset at stack 100 of 256 the next tile added onto old sums.
     - serious
     - The first stack of every tile writes without reading, zero where
       masked.
     - Bench run ``test=reset_core``: core reset in mid-tile, then a full
       tile checked against the model. Gate-level runs from random starts
       (open until the final netlist exists).
   * - A reset of one side corrupted ``ingest_fifo``: an ingest reset with the
       write pointer at 22 moves four Gray bits at once, and the read side then
       sees 16 stale entries. ``det_tready`` stayed high during a core reset.
     - serious
     - The core reset is also synchronized into the ingest domain, and both
       FIFO sides and ``ingest_rx`` stay in reset until both domains leave it,
       with ``det_tready`` low meanwhile. The ingest reset clears only
       ``ingest_rx`` and leaves the FIFO's pointers alone (see the rows on lost
       packets below).
     - Bench runs ``test=reset_ingest`` (each reset alone in mid-frame, an
       access in the first cycle after it) and ``test=reset_minimum`` (minimum
       lengths in each cycle of a FIFO transfer).
   * - A reset of either side faked a BIST start: after one start the TAP
       toggle is 1, and a core reset clears the edge register to 0, so
       March C- restarts, or a TAP reset flips the toggle to 0.
     - serious
     - A start is accepted only with the static MBIST_CTRL enable set, and the
       core's edge register loads from its synchronizer during reset.
     - Bench run ``test=mbist``: core reset and TAP reset alone after a
       completed run, with no macro access following.
   * - One set of configuration registers served three tiles in flight: a
       packet for tile t+1 that changes the region from 32x32 to 24x24 arrives
       while tile t is processed, so tile t uses the new defocus or tile t+1's
       frames are parsed as 64-beat frames.
     - serious
     - The configuration travels with its tile: ingest fields at its ingest
       start, processing fields at its processing start, the spectrum address
       held for its reduction.
     - Bench run ``test=config``: consecutive tiles with different regions
       and aberrations, each checked against the model.
   * - The kit's SRAM models OR a write into the old word and return X while
       ``ce_in`` is low, so accumulation, the first-stack overwrite and
       March C- (r1,w0) all fail in simulation.
     - serious
     - The project's own models with the kit's pins, in which a write replaces
       the word, named to sign-off (``sim/``).
     - Every bench run; ``test=mbist`` passing on fault-free memories.
   * - The top's IR share looked out of reach: at 2.6 to 3.5 W/mm2, a published
       ASAP7 case (1.3% at 1.6 W/mm2) scales to 2.1 to 2.8% against 1.8%.
     - serious
     - M8 and M9 wholly power at wide straps, source points spread under each
       bump, and a grid-only IR run of the top at the floorplan stage. The split
       between the levels may move once both are measured; the 3% at 1.25 times
       the virus power never does.
     - Grid-only IR run at the top's floorplan (runs/); sign-off ``ir`` at both
       levels (open until routing).
   * - The Liberty's clock-pin energy (2.87 mW a macro) comes on top of the
       specification's macro power, so a 256x64 counts at about 6.4 mW against
       3 mW, about 100 mW more over 32 macros.
     - moderate
     - Sign-off gets a run-time copy of both views without internal power,
       built by make, from the first power run.
     - Sign-off ``power``, ``power/instances.tsv`` showing 3 and 5 mW a macro
       (open until routing).
   * - The corner turn with a fixed address map must drain 1,024 pieces in
       about 218 cycles, so ingest stalls 400 to 900 cycles in every 16-frame
       group.
     - moderate
     - An in-place corner turn: each word goes into the slot that the last read
       freed, with a rotating map and spread bank-select bits.
     - Bench runs ``test=sustained`` and ``test=virus`` at full ingest rate,
       with ``det_tready`` checked high except on memory backpressure.
   * - Both retention pauses held stored zeros, so a cell that loses a 1 was
       never tested.
     - moderate
     - The first pause follows (r0,w1), the second comes before the final
       (r0).
     - Bench run ``test=mbist``, with the pause length checked, and its
       ``+sram_leak`` variant, in which a cell that loses a 1 fails only
       after the longer pause.
   * - The 4-row stack FIFO hides about 96 cycles of read latency, and an
       all-bank refresh of 224 to 299 cycles every 3.9 us would cost about
       8,000 cycles a tile.
     - moderate
     - The integration notes state the assumed loaded latency (per-bank
       refresh, at most 96 cycles). A longer one lowers throughput without
       losing data. The stack FIFO was later given a fifth row, because the
       row-credit loop's own delay of about 25 cycles left 4 rows short of
       96 cycles (2,272 cycles a stack in the bench's axi run).
     - Bench run ``test=axi``: read latency at 96 cycles holds 2,048 cycles a
       stack, and a longer one is reported (3,083 with each read's latency
       drawn from 200 to 300 cycles).
   * - A virus that spans a whole tile has full ingest for only 21% of it, so
       its average power understates the peak.
     - moderate
     - One tile preloaded, processing and ingest started together, and a power
       window within the first 100 us.
     - Sign-off ``power`` on ``test=virus`` and the virus-against-sustained
       script (open until routing).
   * - The cell settings (52,000 and 28,000) are twice the planned sizes,
       and the size check's ceiling is 1.5 times the setting (78,000 and
       42,000), so it passes a netlist three times the estimate.
     - moderate
     - No change. The ceiling allows for synthesis settings, which alone move
       the count by half. The estimate is held by the first-synthesis count
       and ``FFT_WIDTH``, and the outline by the 54% utilization.
     - First-synthesis cell counts in the README; the utilization check.
   * - Tiles streamed back to back in buffers A, B, A: the ingest of tile
       t+2 into A could start while tile t still reads its stacks from A, so
       most of them would be overwritten before they are read, with no error.
     - serious
     - No change. A configuration packet is accepted only once every earlier
       tile's processing has started, and tile t+1 starts only after tile t's
       reduction, so tile t+2 waits at ``det_tready`` until every stack row of
       tile t has been read. The interface description states that two
       buffers used in turn are enough.
     - Every bench run checks each tile for piece writes into its stacks
       between its first stack read and its last row. In ``test=config``
       tiles in two buffers used in turn waited up to 47,000 cycles at the
       port, and every spectrum matches.
   * - A spectrum write stalled during the reduction, with only the pack as
       buffering, could let the next tile's first stack overwrite sums not
       yet read.
     - serious
     - No change. The reduction holds a beat's words until its write data is
       taken and reads a word again while its beat waits, and the next tile's
       processing waits for the reduction's last read.
     - Bench run ``test=axi``: two tiles back to back with the write data held
       for 200 cycles in the middle of each reduction. The second tile was
       ready during the stall and read its first stack row 604 cycles after
       it, and both spectra match.
   * - Aperture and aberrations switched at the next tile's start would mask
       and weight the last samples of a tile, still in the FFT and the weight
       pipeline, with the next tile's fields.
     - serious
     - No change. The next tile starts only after every partition's last
       accumulator write and the reduction's last read, no stack row of it is
       read before that start, and the partitions take its fields then.
     - Bench run ``test=config``: consecutive tiles with their own regions,
       apertures and aberrations, each started as soon as the one before was
       reduced, each checked against the model.
   * - A core reset while a piece's write address waits for its data left the
       memory port out of step: the first data beat after the reset completes
       the old address, and open reads return rows that no request expects.
       The minimum reset length covered only the synchronizers.
     - serious
     - ``rst_n`` is the reset of the memory subordinate's port, which abandons
       every open transaction and sends no beat of one after the reset.
       ``rst_n`` is held for the longer of its minimum length and the
       subordinate's own reset time. The memory model counts what each reset
       abandons.
     - Bench run ``test=reset_core``: a reset with one write address without
       data and five reads open, every later piece at its own address, every
       spectrum checked.
   * - A virus power window over whole stacks counts the weight multipliers
       and accumulators at about half their power, since they work only in
       the column pass. No window was set at all, so the power check would
       have averaged the whole virus run, with ingest idle for four fifths of
       it.
     - moderate
     - The virus run prints a window inside a column pass that all four
       partitions share, after the weight and accumulator pipelines have
       filled and with ingest at the full rate, and both sign-off
       configurations take it.
     - Bench run ``test=virus``: a window of 879 cycles with 429 piece writes
       and no stack read. Sign-off ``power`` on it and its share of annotated
       pins (open until the final netlist exists).
   * - In a region of fewer than four pixels a partition gets no stack, and
       its accumulators keep their power-up contents, which the reduction
       would add to the spectrum. SRAM models that start at zero hide this.
     - serious
     - No change. A partition returns zero for every reduction read until a
       stack of the current tile has been written. The project's SRAM models
       now start from random contents.
     - Bench run ``test=config``: regions of 3, 2 and 1 pixels first after
       power-up, each checked against the model. ``test=reset_core``: small
       tiles after a core reset in mid-tile.
   * - Three configuration packets back to back, with the engine idle, were
       all taken at once, because ``det_tready`` followed only the ingest
       FIFO's level and the hold waited behind the FIFO. An ingest reset 50
       cycles later then cleared the FIFO, and the third tile got neither a
       tile done nor an error message.
     - serious
     - ``ingest_rx`` holds ``det_tready`` low at a packet boundary while an
       accepted packet's tile has not started processing. A flag set by the
       packet's second beat is cleared by the tile start toggle of
       ``tile_ctrl``, which crosses a synchronizer, and ``det_tready`` is
       computed one beat ahead, so it falls exactly at the end of the packet
       or of a tile's last frame.
     - Bench run ``test=config``: three preloaded tiles back to back, and a
       packet right after an ingested tile's last frame. ``test=reset_ingest``:
       an ingest reset while a packet is held, every accepted packet finished.
   * - An ingest reset 0 or 1 ingest cycles after a configuration packet's
       second beat cleared the packet from ``ingest_rx`` and the FIFO, so its
       tile vanished without a message.
     - serious
     - The ingest reset clears only ``ingest_rx``, whose tracking state
       follows it one cycle after ``det_tready``. Once released,
       ``ingest_rx`` pushes a marker entry behind every beat it took.
       ``cfg_parse`` lets a complete packet open its tile first, and the
       corner turn then closes the tile with error bit 4.
     - Bench run ``test=reset_minimum``: an ingest reset 0 to 3 ingest cycles
       after an ingest tile's packet, error bit 4 and the tile done message.
   * - A TAP reset during a BIST run cleared MBIST_CTRL, and the run then read
       a pause of 0 at both pauses, because ``mbist_ctrl`` read the pause
       from the TCK domain during the run. The same read was an
       unsynchronized multi-bit crossing that could leave ``state`` and
       ``element`` out of step.
     - serious
     - ``mbist_ctrl`` copies the pause into a core register when it accepts
       the synchronized start, and the run reads only that copy.
     - Bench runs ``test=mbist``: TRST and a TAP reset by TMS during a run
       with a pause of 4,000 cycles, and TRST during a run with the
       retention fault and a pause of 2,064 cycles, which still reports
       every macro.
   * - The ingest reset's core-domain synchronizer, cleared asynchronously,
       fed the corner turn's ``pickup`` and ``abandon`` as data. With the two
       cones of unequal delay, an assertion at an edge could load both in one
       cycle, after which the write side never closed and only a core reset
       recovered the block.
     - serious
     - The ingest reset no longer reaches the core domain. The corner turn
       takes the marker of the row above, one synchronous pulse, in place of
       the reset.
     - ``scripts/checks/reset_data.py`` in CI, which fails on the earlier RTL
       with 24 corner-turn flops. Bench run ``test=reset_ingest``: an ingest
       reset as frame 15 of a group starts, which zero-delay simulation
       passes with either RTL.
   * - Scan chain 7 and the ``jtag_`` ports were timed with TCK at 20 ns in
       shift, so the TCK flops were never timed at the 100 MHz shift rate.
     - moderate
     - TCK is 10 ns in shift, with 40% budgets (4,000 ps) on chain 7 and the
       ``jtag_`` ports.
     - Sign-off timing of the top in ``shift`` (open until the layout of the
       mended RTL is signed off).
