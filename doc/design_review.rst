Design review
=============

Each row is a fault of the plan, shown by a concrete failing case, and the
change that removed it.
A high fault loses, repeats or corrupts a line, hangs a port or misses a
target.
A medium fault costs margin, area or routing, or makes the outcome depend on
history.
Rows O cover ordinary operation, rows L limits, errors and mode changes, and
rows B the budgets.
The covering test or run is named in the last column and is marked planned
until it exists.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 32 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - high
     - With a two-entry response queue, the picker starts a read in cycle t
       without knowing whether a line leaves in t or in t+1.
       It can then read only two lines in three cycles or three in four,
       43 to 48 GB/s against the goal of 60.
     - Four-entry response queue, filled against a free-entry count.
     - test=workload (``read_gbps`` at least 60)
   * - O2
     - high
     - A registered ``fill_ready`` over a one-entry output register passes a
       fragment every second cycle, about 55 GB/s over four partitions.
       The fill FIFO then overflows and a fragment is lost.
     - The fill port leaves through a two-entry skid buffer, and
       ``issue_ready`` means two free entries.
     - test=workload, and a fill port throughput assertion, which is
       planned
   * - O3
     - high
     - With gate enables taken only from the region's own flops, a request
       after idle cannot open the splitter, a fill cannot open its pair, and
       ``rdc_slots`` misses updates.
       Reads hang and slots leak.
     - Enable sources per gate as in the Design plan, section Clocking.
       The picker with ``rdc_slots`` and each pair stay open while any of
       their slots is allocated.
       Ready outputs are qualified by the enable register.
     - test=wake, and the slot leak check at the end of every run
   * - O4
     - high
     - With only slots 5 and 9 finished, picker stage 1 finds slot 5 again
       while stage 2 still resolves it.
       Slot 5 is sent and released twice, and a live request is later
       answered with another request's data.
     - Stage 1 masks the slot held in stage 2, and the slot is released
       after the tag and pair reads.
     - scoreboard rule of exactly one response per line in every run, and
       test=wake with one or two finished slots in a group
   * - O5
     - medium
     - The kit's 128x64 model is a different single-port macro that ORs its
       writes, and the 64x256 is an empty stub.
       A slot written with tag 0x0F00 after 0x00F0 would read 0x0FF0.
     - Own behavioural models of both macros from their Liberty pins, with a
       stated outcome for a read and a write of one word.
     - test=exhaust (every slot used at least twice with different tags)
   * - O6
     - high
     - Every slot is released while a line waits in the response queue with
       ``rsp_ready`` low.
       The picker gate closes, the response register freezes with
       ``rsp_valid`` high, and the host takes the same line again and again.
     - The picker gate stays open while a selected slot, a bank read, a line
       in the response queue or the response register is held.
     - test=wake
   * - L1
     - high
     - ``rst_chN_n`` cleared only the channel half of the Gray FIFOs.
       The core half kept write pointer 13, so 13 stale requests were sent
       again, and the fill pointer jumped by three Gray bits at once.
     - Either reset of a partition holds both halves of the request FIFO and
       the completion queue until each side has seen the other's reset.
     - test=resets (each channel reset alone in mid-traffic at the minimum
       length)
   * - L2
     - high
     - The flush at ``rst_chN_n`` ran while a fill from before the reset was
       still in the partition's core half.
       Slot 5 was flushed, released and allocated again, and the stale fill
       then completed the new line with old data and no poison.
     - The top's synchronized ``rst_chN_n`` holds partition N's core side in
       reset and ignores its fill port, and the flush runs one cycle later.
     - test=resets with fills in flight, and the scoreboard's data check
   * - L3
     - high
     - With beats of many tags interleaved (every beat 0 before any beat 1),
       fragments complete at 1.07 per ns against a drain of 0.6 to 1 per
       ns.
       An 8-entry fill FIFO overflows after 11 to 40 fragments, and a beat
       is lost because the read port has no backpressure.
     - Fragment store of OUTSTANDING x 256 bits written by tag, and a
       completion queue of tags OUTSTANDING deep, which cannot overflow.
     - test=interleave with ``rsp_ready`` stalls
   * - L4
     - high
     - A channel stops answering.
       Its tags time out but stay allocated, fragment 65 waits with no tag
       and no timer, the request FIFO fills, the splitter stalls in order,
       and the whole host port hangs.
     - Timer on the head of the request FIFO.
       A channel that cannot issue within the timeout is down, acts as a
       channel in reset for the core side until ``rst_chN_n``, and is
       counted.
     - test=dead (other channels keep answering, every line to the dead one
       is poisoned)
   * - L5
     - medium
     - Toggle handshakes were reset with their own domains.
       After ``hresetn`` or a channel reset, a copy was reloaded or not
       depending on the parity of earlier writes.
     - Full configuration resend after any reset.
       A receiver ignores the handshake while it sees the sender in reset.
     - test=resets (read-back and effect of the configuration after each
       reset alone) and test=ahb
   * - L6
     - high
     - After ``rst_chN_n`` the channel still returns beats of a read from
       before the reset.
       A new read that was given the same tag completes with those beats,
       with old data and no poison.
     - The interface requires the channel to discard every read accepted
       before the reset (Interface chapter, section Channel read port).
     - test=resets
   * - L7
     - high
     - ``rst_core_n`` orphaned every outstanding tag, including those whose
       beat 1 had already arrived.
       No further beat comes for them, so they are never freed, and each
       core reset leaves the channel with fewer tags until it runs below
       rate or goes down.
     - At the flush, tags whose beat 1 has arrived are freed, and only tags
       still waiting for beat 1 become orphans.
     - test=resets (full rate and no channel down after a core reset)
   * - L8
     - high
     - Across ``rst_chN_n`` the channel and the partition disagree on the
       credit count.
       Credits returned before the reset or during it are lost or counted
       twice, and the channel either stalls or is overrun.
     - The channel resets its credit state with ``rst_chN_n`` and sends its
       initial credits no earlier than 16 ``clk_chN`` cycles after the
       release, when the partition's channel side is out of reset.
     - test=resets
   * - B1
     - high
     - Enable registers and synchronizers on the free-running clock were
       clocked about 400 ps before every other ``clk_core`` sink, 400 ps of
       skew against the limit of 100, with hold and port register
       consequences.
     - An ungated branch balanced to the latency of all other sinks.
       The enable path to each gate then has about 600 ps.
     - own insertion and skew script over all ``clk_core`` sinks, planned
   * - B2
     - high
     - The 8-cycle bound was counted from fill acceptance, so three cycles
       of gate wake-up could put a line 11 cycles after its last fragment
       reached the top.
     - The bound counts from the first cycle of ``fill_valid`` at the top,
       and the picker and pair gates stay open while their slots are
       allocated.
     - latency assertion in the testbench, and test=wake with a single line
       after idle
   * - B3
     - medium
     - With pair = slot[1:0] independent of the channel, all four 256-bit
       fill streams cross the middle partitions, 1,072 wires on about 1,240
       free M6 tracks.
     - Slot pools by A[6] (slot[1] = A[6]), so each stream writes only its
       two banks and crosses at most one partition width.
     - placement and global route congestion of the top, planned
   * - B4
     - medium
     - The partitions cover the south edge, so the channel port buffers and
       ``clk_chN`` muxes have no top rows except in the 12 um channels.
     - A strip of top rows about 4 um high along the south edge, under the
       partition row.
     - floorplan check script (port buffers placed under their pins),
       planned
   * - B5
     - medium
     - With four chains per partition, one of them on ``clk_core``, and each
       chain inside one clock tree, the 11,000 and more ``clk_ch`` flops need
       chains of over 3,600 flops.
     - Six chains per partition (one on ``clk_core``, five on ``clk_ch``)
       and four at the top, at most about 4,000 flops each, on 28 scan
       ports.
     - scan shift simulation through every chain, and the floorplan and
       scan check script, planned
   * - B6
     - medium
     - The host port budgets count from our mean clock arrival, while the
       controller's ``clk_core`` flops land near 595 ps.
       With ours at 520 ps, a request reaches our register 75 ps later than
       budgeted, and a response can change 75 ps before the controller's
       hold window closes.
     - The ``func`` constraints also time the host ports against a virtual
       controller clock with 595 ps of latency at the slow corner, for setup
       and hold.
     - timing runs of the ``func`` mode, planned

Review of the first full pass
-----------------------------

Three questions were raised on the layouts of A01.
Each answer names the run that measured it.

Placement density of the partition
  The partition is placed at a target density of 0.66 over a core that its cells fill to 53 to
  58%, so the placer leaves the rest of the core as free space where its pull is weakest.
  In A01 and K01 that free space is the south fifth of the core (3% cell density there, 51 to
  62% in the other fifths).
  Run D01 placed the same netlist at a density of 0.56, which spreads the cells evenly (24% in
  the south fifth, 50 to 54% elsewhere).
  Total wire length (half-perimeter) grew by 9.4%, from 163,600 to 179,000 um, and the mean
  span of a store entry gate's registers grew by 4%, from 160.7 to 167.0 um.
  An even spread therefore lengthens the store's nets and does not ease its tree.
  The entry gates' registers span the partition because every bit of an entry sits by the read
  mux of that bit, and K01 cures the tree by copying each gate into every 36 x 30 um region that
  holds its registers (see the record of K01).
  The density stays at 0.66.

The top's own logic in the north band
  The host pins span x = 230 to 396 um on the north edge.
  In T04 the north band, above the banks, holds 1,650 um2 of cells, 1,073 um2 of them the
  picker and response register.
  They sit under the host pins, at up to 26% density in the 50 um column at x = 300 to 350 um,
  and the band is empty west of x = 200 um and east of x = 400 um.
  The splitter, picker and response logic already lie along the host pins, and spreading them
  wider would lengthen the host port paths and the response register's 280-bit load.
  The band is sparse, so its cells are not the cause of the IR hot spot at the tag memory.
  The drop map of A02 traced that hot spot to the supply: one source point a bump on a thin M9
  strap, the tag memory's supply pins reaching M6 through six small via arrays, and the top rows
  under the clk_core root and its gates without M6 or M7.
  T05's grid addresses all three (see the record of T05).
  The enable paths into the regional gates start at the partitions' ``issue_ready`` outputs and
  the slot logic, not in the north band.

Hold buffers at the top
  A01's routed top holds 10,311 hold buffers, counted from the instance names that repair gives
  them, so buffers of a chain count one each.
  By the register or port that starts their chain they are:

  .. list-table::
     :header-rows: 1

     * - start of the chain
       - buffers
     * - crossbar write-data and address registers (``u_xbar``)
       - 5,692
     * - combinational logic, mostly SRAM address and write-enable decode
       - 3,776
     * - host request ports (``req_addr``, ``req_tag``, ``req_opcode``, ``req_lines``)
       - 419
     * - register map, picker, splitter, slots and clock control registers
       - 407
     * - partition outputs
       - 5
     * - scan input ports
       - 11
     * - ``rsp_ready``
       - 1

  By what they drive, 3,770 end directly on SRAM input pins, whose model asks about 50 ps of
  hold at every corner, and only 428 feed a scan link (a scan input pin).
  Most of them therefore serve the banks' and the tag memory's hold times and not the scan
  chains, and reordering the chains changes little.
  T04, with the chains ordered by clock leaf as in A01, again took 5,805 hold buffers after the
  tree.

Weaknesses found in the second closure pass
-------------------------------------------

These were found while reading the runs of K04 and T05E (run record *K04, T06 and T05E*);
each is listed with what follows from it.

- **The partition's views read the wrong parasitics.** The views that the top reads were written
  with the extraction of the partition's detailed-route stage, not of the ECO database that
  became final, so every net that the ECO added or changed was timed without its wire. K01E's
  views, and T05's figures that rest on them, carry this error. The views now read the
  extraction of the final database (``final.spef``); T05 has not been timed again on corrected
  views of K01E.
- **Port budgets count from another register in sign-off than in the flow.** A port budget
  counts from the register nearest the clock's mean arrival. On K04E sign-off took
  ``u_done.u_write_sync.stage[0][10]_reg`` (late arrival 287.2 ps at SS), the flow's ECO session
  a register at 270.8 ps, so every clk_core input path reads 16.4 ps shorter in the flow. K04E's
  94 setup misses are these paths. The ECO stages now read the parasitics ahead of the
  constraints, so they take sign-off's register, and take hold buffers off setup misses where
  every hold path keeps 40 ps; K07E2 met these paths (+1.4 ps at SS) and passed sign-off.
- **A partition rebuilt on a new core moves its supply pins.** With the outline and signal pins
  held, K04's M5 straps, its supply pins, still moved 0.54 um with the core's edge, so a routed
  top no longer reached them. ``scripts/move_partition_supply.tcl`` moved T05's vias for T05E;
  the flow itself rebuilds the top's grid from the partition's abstract.
- **The post-route ECO's full reroute moves setup by more than its margin.** On T05E the first
  stage repaired setup to 20 ps ahead of routing every net again, and setup at SS was -32.4 ps
  after it. Routing only the changed nets did not work with this router (see the run record).
- **A database written after extraction loses the router's patches.** The second ECO stage,
  with nothing to repair, wrote its database from a session that had already extracted it, and
  ``extract_parasitics`` drops the patches. Sign-off's routing check then found 9,105 corner
  spacing items and its deck 10,693 markers on K07E (run record *K05 to K07*). The stage now
  copies its input file. Every other stage writes its database ahead of any extraction.
- **The tree stage's estimate reads skew low.** With the platform's clock wire, K07's tree read
  47.0 ps of clk_ch skew at SS; routed and extracted, K07E2 read 77.8 ps, since the ungated
  registers came out about 50 ps earlier and the gated ones about 20 ps. Tree changes are judged
  at global route at the earliest, not at the tree stage.
- **Each full reroute redraws the long scan enable and configuration nets.** The crossbar's scan
  enable pins read under 250 ps ahead of T08E3's last reroute and up to 345.8 ps after it, so no
  split threshold ahead of a full reroute holds every pin under 320 ps. T09 came out within the
  limit, but another build of the same flow need not. A final stage that routes only its own
  nets, or a lower fanout on the scan enable tree at placement, would remove the dependence.
  On N03 the third ECO stage's own reroute took one register clock pin from 53.6 to 66.6 ps at
  SS and one port buffer input from 249.4 to 340.8 ps, each from under the stage's threshold to
  over sign-off's limit (run record *N03*); commit ``6ea3c72`` lowers both thresholds, which
  leaves the dependence in place. On N03B, the same stage at those thresholds on N03's build,
  the misses after the reroute came from the stage's own fixes (run record *N03*, section
  *N03B*): one split buffer drove the three western partitions' ``scan_en`` pins over about
  375 um (516.2 ps at ``u_chan0/scan_en``); a split buffer stood 80 um from its driver, an
  AND3x1 (327.2 ps at its input); a leaf of 19 splitter registers, driven from 23 to 38 um away,
  had six of its pins buffered and the rest left, one of which read 63.7 ps at TT; and a scan
  link missed hold by 1.1 ps at FF, since the stage timed the driver of a net it had split on
  that net's former extraction. Commit ``fe25e74`` chains the splits, times every changed net
  from placement until legalisation, splits a slow leaf before it moves pins, and holds the
  endpoints behind its cells to 30 ps. The dependence on the reroute stays.
- **The third ECO stage's fixes cost area and clock insertion.** On N03C, the first build to
  pass sign-off from ``make signoff`` (run record *N03*, section *N03C*), the stage's chains were
  1,131 BUFx12f cells, and the top's utilization came to 54.07% against 54%. One of its eight
  leaf splits moved a crossbar leaf buffer 45 um and fed it and its copy from a BUFx4f balance
  buffer (85.1 ps at SS), so the own clock tree check read clk_core up to 687.9 ps with 125.2 ps
  of skew at SS, and 106.4 ps at TT. Commit ``d09a6f3`` makes the chain links BUFx4f, and
  ``a9b097a`` makes a buffer weaker than a BUFx12 that feeds a split leaf a BUFx12f (run N03D).
- **The ECO stages' own delay cell pass finds few endpoints.** In the third ECO stage's trial
  sessions on N03's second ECO database, ``hold_misses`` in ``flow/eco.tcl`` returned 3
  endpoints under 30 ps of hold ahead of the stage's hold repair, where the per-pin query of the
  stage's own pass finds 8 to 20 behind its fixes alone, so ``insert_hold_cells`` adds
  few cells and ``repair_timing`` does the stage's hold repair. The cause was not traced, and
  ``flow/eco.tcl`` is not changed, since it serves the first two ECO stages of both levels.
- **A register clock pin buffered for slew arrives later.** The third ECO stage buffers a clock
  pin that has no nearer leaf of its tree, and on T09 three splitter registers then clock at up
  to 677.9 ps at SS, 16 ps after the latest partition register, which widens the own clock tree
  check's skew to 113.7 ps. Moving such a register next to its leaf would keep its insertion.
- **The top's flow does not repeat bit for bit.** From an empty build (run N01), the partition
  came out identical to K07E2 at every stage (netlist, databases and views), but the top's
  clock tree stage mirrored 17,923 cells where T09's had mirrored 17,925, from an identical
  placed database and the same thread count. Its databases differ from T09's from that stage
  on. So a make from an empty build gives a new top, which must pass sign-off on its own.
- **Room for port buffers is taken from the trunk's balancing.** T10's third ECO stage moved 28
  of the trunk's balancing delay buffers by up to 3.7 um to place the crowded host port buffers
  within reach of their pins. The clk_core regions then arrived up to 4.4 ps later at SS than
  on T09. Spreading the host pins along the north edge, which the pin placement crowds into 24 um
  about the clk_core pin, would leave the trunk's rows alone.
- **The power figure's parts do not add up.** On T10 the command reports 146.7 mW: 127.0 mW in
  its macro group and 19.7 mW in the top's standard cells. Its instance list gives the nine
  SRAMs 22.7 mW, and the four partitions count 15.58 mW each, 85.0 mW together. The remaining
  42.0 mW of the macro group was not traced. Earlier records called the 127.0 mW the SRAMs'
  alone.
- **The partition's views gave the top's input checks without derates or pin slew.** OpenSTA's
  ``write_timing_model`` times the block without its on-chip variation derates, and with an
  ideal edge at each data pin since a view is written without drivers; Liberty then applies no
  derate to a timing check at the top. On N01, ``fill_ready`` into partition 3's fill data
  registers carried a setup check of 90.8 ps in the view against 146.7 ps flat at SS, with
  122 ps of slew at the pin, and flat timing failed by 35.4 ps where the views and sign-off read
  +17.4 ps. Sign-off times the top through these views, so its top-to-partition setup read
  about 50 ps short on every build up to T10, and the top's ECO stages repaired against the
  same figures. The views now grow each input check by the block's own timing with derates,
  over clock pin and data pin slews (run record *V01*). The top's hand-off views had the same
  fault and are grown the same way.
- **An ECO stage with nothing to repair dated its output before its input.** The stage copies
  its input database, and Tcl's ``file copy`` keeps the date to the whole second, which falls
  before the input's own. The next ``make`` in the same build then ran the partition's second
  ECO stage again and, through its new views, the whole top. The stage's output is now touched at
  its end. The rule's first form of that touch named no file, since the make template left its
  target unescaped, so every first and second ECO stage failed at its end after writing its
  database; N03's first ECO stage was the first to meet it (run record *N03*), and the rule now
  names its target.
- **Flat timing took the channel port clocks' latency 16 ps late.** With the partitions linked
  as netlists, the flat check took each channel port clock's latency as the arrival at the two
  cells that the partition's clock pin drives, plus the views' mean from the pin. One of them
  sits far along the pin's net, so the latency read 246.3 ps at FF on T10, against a mean of
  230.2 ps measured on the partition's registers. Flat timing read every channel port's hold
  16 ps better than the constraints define it. The flat check now measures the mean on the
  registers (run record *V01*); T10V still passes.
- **The global router can lengthen the top's clock nets.** On N02 the tree stage's estimate
  gave clk_core 567.3 to 603.6 ps at SS, as on N01; after global routing the crossbar's first
  pair gate reached 739.3 ps. Its write data registers then missed hold by up to 123.3 ps,
  which the hold repair could not mend, and the stage closed at setup -264.1 ps with
  congestion (run record *V01*). The clock nets that drive registers route among the signals,
  with no priority and no layers of their own (see the next entry), so a congested crossbar band
  detours them. The congestion came from
  hold buffers: 2,935 of them in one 50 um bin beside banks 2 and 3, most on the SRAMs' write
  data pins (2,419 there on N01). Hold at the SRAM inputs is mended by buffer chains at the
  pins, and how many depends on where the tree puts the SRAM clock pins against their write
  data registers, which differs from build to build. Balancing the SRAM clock pins to their
  write data registers, or mending the hold with delay cells at the registers, would keep that
  bin routable; routing the clock nets first, or on reserved layers, would hold the tree.
  On N02 the SRAM branch went late through a balance pad on its regional gate, which the
  balance now caps by the SRAM branch's room (run N02B); the other remedies are not made.
- **The tree stage times the clock leaves on a layer that they are not routed on.** The tree
  stage, its balance and its hold repair estimate every clock net with M6's resistance
  (11.9 ohm/um). The global router keeps to the clock layers (M6 and M7) only the clock nets
  that drive no register, and routes the leaf nets on the signal layers, mostly the lowest: on
  N02B's global route database 96% of the leaf nets' guide length lies on M1 to M3 (M2 has
  46.2 ohm/um), against 51% of the other clock nets' on M6 and M7. The crossbar's write data
  registers stand in rows along the SRAMs' pin edges, so their leaves run long: one of 20
  registers spans 61 um on M2 and M3, with 187.5 ps of slew and 62.5 ps of wire at SS. The two
  outer pair gates' latest registers read 590.4 and 588.6 ps at the tree stage and 667.9 and
  667.5 ps after global route; the inner two move by 9 ps. Two tree settings were tried on
  N02B's placement (E01, E02; run record *N03*), and neither kept the leaves short. Remedies not
  made: a leaf estimate on the signal layers at the tree stage, or leaf clusters sized for M2.

Clock insertion at SS
---------------------

Found while tracing the clock paths of N03D and K07E2 (run record *N03E*); each entry gives what
was changed.

- **The top's clock tree check counted the partition's input driver twice.** The check took a
  partition register's insertion as the arrival at the partition's clock pin plus the
  partition's own insertion from its check. The arrival at the pin already includes the top's
  last repeater charging the partition's clock input net (19 to 20 fF, about 50 ps at SS), and
  the partition's own insertion starts at the BUFx4 driver that its constraints put on the same
  port, which charges the same net again (43.6 ps early, 51.2 ps late). On N03D the sum read
  the partitions' clk_core registers at 585.0 to 652.8 ps where flat timing over both netlists
  reads 544.9 to 612.9 ps, and clk_chN at 359.7 to 437.6 ps where flat timing reads 324.6 to
  402.9 ps. Commit ``478b51f`` takes the partitions' registers from the flat timing session of
  the same mode and corner. The partition's own check still counts its constraints' driver, as
  a block timed alone must.
- **Every clk_core sink carried an RVT scan mux at the root.** The clock's port buffer, its scan
  mux (an RVT AO22x2) and the root buffer took 94.4 ps at SS on N03D, before any branch. As
  SLVT twins, which have the same footprint and pins, they take 21 ps less on every sink alike,
  so no path between two clk_core registers changes. The top's fourth ECO stage (commit
  ``3f596d9``) swaps them, and the roots of clk_ch0 to clk_ch3 likewise.
- **Late sub-branches of the top's tree stayed late after the roots.** After the root swap 416
  of the top's sinks still came after 595 ps at SS, under two word gates of the crossbar's
  write data in bank pair 0 (up to 616.1 ps), in the splitter (620.9 ps, behind a BUFx4f balance
  buffer driving 38 fF with 129 ps of slew), and at two clock pins that the third ECO stage had
  buffered (627.0 and 613.3 ps). The same stage gives the deepest LVT or RVT cell on the latest
  sink's clock path its SLVT twin, times the tree again and repeats: 32 more cells took the top's
  latest sink to 586.4 ps. In sign-off (run N03E against N03D) the worst register setup and hold
  moved by at most 0.5 ps in func at SS, TT and FF but for setup at TT (+5.8 ps); the host
  outputs' hold lost 19.1 ps at SS, to +33.8 ps, since their registers now launch 21 ps earlier
  against the controller's clock; shift setup gained up to 27.9 ps.
- **The partition's clk_ch tree runs on RVT gates.** Its store gate copies (ICGx3) and synthesis
  gates (ICGx1) are RVT, behind LVT buffers, and through the top the tree reached the channel
  registers at up to 381.7 ps at SS on N03E, against 350. Giving all 3,418 of its cells their
  SLVT twins on K07E2's routed database read 227.7 to 291.1 ps (skew 63.4 ps) in the partition's
  own check, against 272.2 to 350.1 ps, with the worst setup and hold unchanged in both modes at
  every corner. The change moves the partition's clk_ch arrival in its views by 49 ps at SS, so
  the top must be built again on it: the partition's stage is in the flow from commit
  ``7fc658e``, and the top built on it (run N04, run record *N04*) reaches the channel
  registers at 260.4 to 324.2 ps at SS, timed flat, with 63.6 ps of skew. Timed flat under
  N03E's top, the channel registers had read 260.6 to 324.6 ps.
- **The fourth ECO stage judged the top's own clk_core sinks alone.** On N04, the top built
  again on that partition, the stage brought the top's latest sink to 587.8 ps at SS, but the
  partitions' clk_core registers, timed flat, reached 601.1 ps (partition 0) and 607.1 ps
  (partition 3): each partition's clk_core pin is reached through its partition gate (an RVT
  ICGx5) and a chain of 5 to 7 BUFx12f repeaters of its own, and the new build's chains to the
  outer partitions came out late. Commit ``d93944a`` makes each partition's pin a sink of the
  stage, at its arrival plus the partition's latest register, read from its view (the latest
  clock tree path at the pin's slew, over the late derate). Five repeaters of the two outer
  chains then took SLVT, and on N04B every clk_core sink reads 529.5 to 589.3 ps at SS with
  59.8 ps of skew. A swap on a chain moves only that partition's clk_core registers: the worst
  hold from partition 3 to the top fell from +18.4 to +12.4 ps at FF with the flow's
  extraction, and sign-off's worst setup rose from +9.1 to +18.9 ps, as the enable path from
  partition 3 now launches earlier. The stage reads a partition's latest register 1.5 ps early
  against flat timing (253.9 against 255.4 ps on N04).
- **The flow's FF setup figure is not sign-off's.** The flow's sessions load SS and FF together,
  and the constraints give the host's virtual clock its slow latency (595 ps) in such a session.
  At FF, where clk_core reaches the picker at about 308 ps, the input ``rsp_ready`` then reads
  -52.5 ps into ``u_pick.rsp_q`` after detailed route on N04, and every stage repairs it; sign-off
  times FF alone with the host's FF latency (333 ps) and passes the same path by +188.1 ps. The
  cells added for these paths were not counted.
