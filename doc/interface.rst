Interface
=========

Wrangell-RDC returns whole 64-byte lines for host reads of one to four lines.
The ports and registers of ``rdc_top`` are given here, followed by the ports
of the channel partition ``rdc_chan``.
Bit 0 is the least significant bit of every bus.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_core``
     - in
     - core clock, 1.000 ns
   * - ``clk_ch0`` to ``clk_ch3``
     - in
     - channel clocks, 0.93765 ns (1066.5 MHz), asynchronous to every other clock
   * - ``hclk``
     - in
     - AHB clock, 4.000 ns, asynchronous
   * - ``scan_clk``
     - in
     - scan shift clock, 10.000 ns
   * - ``rst_core_n``
     - in
     - core reset, active low, asynchronous to ``clk_core``
   * - ``rst_ch0_n`` to ``rst_ch3_n``
     - in
     - channel resets, active low, asynchronous
   * - ``hresetn``
     - in
     - AHB reset, active low, asynchronous
   * - ``scan_mode``
     - in
     - 1 selects ``scan_clk`` at the root of every functional clock
   * - ``scan_en``
     - in
     - scan shift enable (scan flop SE and clock gate test enable)
   * - ``scan_in[27:0]``, ``scan_out[27:0]``
     - in, out
     - Scan chains.
       Chains 6k to 6k+5 belong to partition k, chains 24 to 26 are the
       top's ``clk_core`` chains and chain 27 is its ``hclk`` chain.

All flops use synchronous reset behind reset synchronizers.
A reset therefore takes effect a few cycles after its pin falls and ends a
few cycles after it rises, and the clocks must run while it is held.
The minimum length of each reset is given in section Resets.
Functional simulation holds ``scan_mode``, ``scan_en`` and ``scan_in`` at 0.

Host request port
-----------------

Clock ``clk_core``.
A request is transferred in a cycle where ``req_valid`` and ``req_ready`` are
both high.
While ``req_valid`` is high and ``req_ready`` low, the request fields must stay
unchanged and ``req_valid`` must stay high.
``req_ready`` is driven from a flop and may be low for any number of cycles.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``req_valid``
     - in
     - request valid
   * - ``req_ready``
     - out
     - request accepted in this cycle if ``req_valid`` is high
   * - ``req_addr[45:6]``
     - in
     - address A of the first line (A[5:0] are zero and not carried)
   * - ``req_lines[1:0]``
     - in
     - Number of lines minus one.
       Line i (0 to req_lines) has address A + 64 i.
   * - ``req_tag[15:0]``
     - in
     - host tag, returned with every line of the request
   * - ``req_opcode[3:0]``
     - in
     - Host opcode, returned with every line.
       Bits 1:0 are sent to the channels as the command kind.

Line addresses wrap modulo 2^46.
Tags need not be unique, since the design never compares them.

Host response port
------------------

Clock ``clk_core``.
A response is transferred in a cycle where ``rsp_valid`` and ``rsp_ready``
are both high.
Once ``rsp_valid`` is high it stays high, with every field unchanged, until
the response is transferred.
Each line of each accepted request is returned exactly once, unless
``rst_core_n`` takes effect before it is returned, in which case it is not
returned at all.
Lines return in any order, also between the lines of one request.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``rsp_valid``
     - out
     - response valid
   * - ``rsp_ready``
     - in
     - host takes the response (``rsp_ready`` reaches only flops)
   * - ``rsp_data[511:0]``
     - out
     - line data, with bytes 0 to 31 of the line (fragment half 0) in bits
       255:0 and bytes 32 to 63 (half 1) in bits 511:256
   * - ``rsp_tag[15:0]``
     - out
     - ``req_tag`` of the request
   * - ``rsp_opcode[3:0]``
     - out
     - ``req_opcode`` of the request
   * - ``rsp_lines[1:0]``
     - out
     - ``req_lines`` of the request
   * - ``rsp_index[1:0]``
     - out
     - line index i within the request
   * - ``rsp_poison``
     - out
     - 1 when either fragment of the line completed with a read error, timed
       out, or was flushed, in which case ``rsp_data`` is undefined

When no other line is waiting in the response path and ``rsp_ready`` is
high, a line is transferred on the response port at most 8 ``clk_core``
cycles after the first cycle in which ``fill_valid`` of its last fragment is
high at the top.
The clock edge that first samples that ``fill_valid`` is cycle 0, and the
transfer happens at an edge numbered 8 or less.
Seen at the ports, such a line is transferred at most 22 ``clk_core``
cycles after the edge that samples beat 1 of its last fragment.

One line can enter and one line can leave in every core cycle.

Fragments and channels
----------------------

A line at address A has two 32-byte fragments.
Fragment half h (0 or 1) holds bytes 32h to 32h+31 of the line and is read
from channel N = 2 A[6] + h at channel address A[45:7] (39 bits).
So channel N holds, at channel address C, the 32 bytes at host address
``{C, N[1], 6'b0} + 32 N[0]``.

Each line is given one of 256 completion slots while it is in flight.
Slots are in two pools of 128, selected by slot[1] = A[6].
A pool with no free slot holds ``req_ready`` low until a slot is released.

Channel command port (one per channel N)
----------------------------------------

Clock ``clk_chN``.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``chN_cmd_valid``
     - out
     - one command in this cycle, which uses one credit
   * - ``chN_cmd_data[47:0]``
     - out
     - bits 47:41 tag, bits 40:39 kind (``req_opcode[1:0]``), bits 38:0
       channel address
   * - ``chN_cmd_credit``
     - in
     - one-cycle pulse that returns one credit

The port has no ready, and a command is sent only while the design holds a
credit.
The credit count is zero after ``rst_chN_n`` and is raised by one for each
cycle in which ``chN_cmd_credit`` is high.
The channel grants at most 64 credits in total.
Tags are 0 to OUTSTANDING-1, and a tag is never reused while the channel may
still return a beat for it.

Channel read port (one per channel N)
-------------------------------------

Clock ``clk_chN``.
There is no backpressure.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``chN_rd_valid``
     - in
     - one beat in this cycle
   * - ``chN_rd_tag[6:0]``
     - in
     - command tag of the beat
   * - ``chN_rd_beat``
     - in
     - 0 for the first 16 bytes of the fragment, 1 for the last 16
   * - ``chN_rd_data[127:0]``
     - in
     - beat data
   * - ``chN_rd_error``
     - in
     - read error on this beat

Each command is answered by exactly two beats, beat 0 before beat 1.
Beats of different tags may interleave in any order.
The fragment is ``{beat 1 data, beat 0 data}``.
A fragment completes as a read error when either beat has ``chN_rd_error``
high.

The channel's obligations around ``rst_chN_n`` are part of this interface:

* While ``rst_chN_n`` is low, and after it rises, the channel returns no beat
  for any command accepted before the reset, because it discards them.
* Its credit state is reset with ``rst_chN_n``, and it sends its initial
  credits no earlier than 16 ``clk_chN`` cycles after ``rst_chN_n`` rises.
* It ignores ``chN_cmd_valid`` while ``rst_chN_n`` is low.

Timeouts, late and unexpected beats
-----------------------------------

The channel side keeps an age timer per outstanding tag, counted in ticks of
16 ``clk_chN`` cycles.
With TIMEOUT = T (1 to 255), a fragment whose beat 1 has not arrived when its
tag's age reaches T ticks completes with status timeout.
Counted at the ports, from the edge that samples the command to the edge
that samples the beat, a tag times out between 16(T-1) and 16T-1 cycles
after its command, depending on the phase of the tick.
A beat 1 sampled in the cycle in which its tag times out, counted in the
same way, completes the fragment as good with its data, and no timeout is
reported.
T = 0 disables every timer and the down detection.

A timed-out tag stays allocated until both its late beat 1 has arrived and
its timeout completion has been taken by the partition's core side, or until
``rst_chN_n``.
A late beat 1 that arrives while the timeout completion still waits in the
partition therefore leaves the tag allocated, and no command carries the tag
until that completion has been taken as well.
A beat of a timed-out tag, up to its beat 1, is a late beat.
It is dropped and counted in LATE_BEATS, where beat 0 and beat 1 each count.

An unexpected beat is one of:

* a beat for a tag that is not outstanding;
* a beat 1 of a tag without its beat 0;
* a second beat 0;
* any beat for a tag whose beat 1 has already arrived, until the tag is sent
  again in a new command.

It is dropped, counted in UNEXP_BEATS, and changes no tag, so its fragment
still completes exactly once.
A dropped beat (late, unexpected or orphan) writes no part of the fragment
store and never changes the data returned for any line.

When the oldest request waiting to be sent on channel N has waited T ticks
or more for a tag or a credit, the channel is down.
A down channel sends no more commands, is treated by the top exactly like a
channel in reset (next section) until ``rst_chN_n``, and is counted in
DOWN_EVENTS.
A dead channel therefore never stops the host port.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect seen at the ports
   * - ``rst_core_n``
     - All slots are freed and every line in flight is lost (never returned).
       ``req_ready`` and ``rsp_valid`` are low while the core is in reset.
       Each channel keeps its credits.
       Each channel side sees the reset at most 12 ns after the pin falls
       and can send commands from its request FIFO until then.
       Tags whose beat 1 had arrived by then are freed.
       Tags still waiting for beat 1, timed-out tags and those just sent
       included, become orphans.
       An orphan has no timer and never completes.
       Its beats are dropped and counted in no register, and its beat 1
       frees the tag.
       After the reset and the drain of the orphans every tag is free.
   * - ``rst_chN_n``
     - Channel N's side of partition N is cleared, with no tag allocated,
       zero credits and the counters of channel N at zero.
       Every fragment in flight on channel N completes as flushed, so its
       line is returned with ``rsp_poison`` high.
       Requests that reach channel N while it is in reset or down complete
       at once as flushed.
       Other channels and the host ports keep running.
   * - ``hresetn``
     - CH_ENABLE, TIMEOUT and DOWN_EVENTS return to their reset values,
       and STATUS and the counters of each channel keep following the
       channel.
       The configuration is sent again to every clock domain.
       Traffic continues and uses the reset values once they arrive.

A reset takes effect at most 8 cycles after its pin falls, counted in each
clock that it clears.
A line transferred on the response port before ``rst_core_n`` has taken
effect counts as returned.
After any reset ends, the configuration held in every clock domain equals
the register block within 200 ns.
Until then a clock domain may use its previous configuration or the reset
values, and a channel side may have its timeouts off.
No port accepts a transfer while the logic behind it is in reset.
A request presented in the first cycle after ``rst_core_n`` rises is
accepted once the design raises ``req_ready``.

Every reset (``rst_core_n``, ``rst_ch0_n`` to ``rst_ch3_n`` and ``hresetn``)
must be held low for at least 64 ns, with every clock running.
Within that time every synchronizer that the reset passes must settle, the
two sides of each partition must see each other's reset, the slot table
must be flushed, and the configuration handshake must be cleared so that it
can be resent.
The steps are added in series below, which bounds every overlap of the
resets.
Each synchronizer is counted as three stages plus one cycle for the phase of
its input.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 58 24 18

   * - step
     - cycles
     - time
   * - slowest synchronizer, three ``hclk`` stages (12 ns) and the pin's phase
     - 4 ``hclk``
     - 16 ns
   * - hand-over between a partition's two sides: the top's synchronizer,
       the two registers that drive the partition's ``rst_core_n``, the
       partition's input register, the channel side's synchronizer, the
       acknowledgement back into ``clk_core``, and the flush of both sides'
       Gray pointer synchronizers
     - 14 ``clk_core``, 7 ``clk_chN``
     - 21 ns
   * - flush of the slot table: the gate's enable register, a full cycle of
       open gate, the flush and the free vector update
     - 4 ``clk_core``
     - 4 ns
   * - configuration resend: the core's reset state into ``hclk``, and the
       cleared handshake through the core's synchronizer
     - 4 ``hclk``, 4 ``clk_core``
     - 20 ns
   * - total
     -
     - 61 ns

The total is rounded up to 16 ``hclk`` cycles, 64 ns.

Configuration registers (AHB-Lite)
----------------------------------

Clock ``hclk``, 32-bit AHB-Lite slave, 12-bit address.
Every access completes with zero wait states and an OKAY response
(``ahb_hresp`` is always 0).
``ahb_hreadyout`` is low while the register block is in reset and rises
at most 4 ``hclk`` cycles after ``hresetn`` rises, so a transfer presented
right after the reset waits in its address phase until the block can take it.
Unlike the usual AHB-Lite slave, ``ahb_hreadyout`` is therefore low during
reset.
In a fabric with this slave alone, ``ahb_hready`` is ``ahb_hreadyout``.
A transfer is taken when ``ahb_hsel``, ``ahb_hready``, ``ahb_hreadyout`` and
``ahb_htrans[1]`` are high in the address phase.
``ahb_hsize`` is not decoded, and every access reads or writes the whole
word.
Read data is driven in the data phase.
Writes to read-only or unmapped addresses are ignored.
Reads of unmapped addresses return 0.
Bits outside the fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x52444301
     - identification
   * - 0x004
     - CH_ENABLE
     - RW
     - 0x0000000F
     - Bits 3:0, channel N enabled.
       A request fragment for a disabled channel completes at once as
       flushed, and its line is poisoned.
       Fragments already sent are unaffected.
   * - 0x008
     - TIMEOUT
     - RW
     - 0x00000040
     - Bits 7:0, T in ticks of 16 channel cycles.
       0 disables timeouts and down detection.
   * - 0x00C
     - STATUS
     - RO
     - 0
     - bits 3:0, channel N down
   * - 0x100 + 0x20 N
     - TIMEOUTS
     - RO
     - 0
     - bits 15:0, fragments of channel N that timed out
   * - 0x104 + 0x20 N
     - RD_ERRORS
     - RO
     - 0
     - bits 15:0, fragments of channel N that completed with a read error
   * - 0x108 + 0x20 N
     - LATE_BEATS
     - RO
     - 0
     - bits 15:0, late beats on channel N
   * - 0x10C + 0x20 N
     - UNEXP_BEATS
     - RO
     - 0
     - bits 15:0, unexpected beats on channel N
   * - 0x110 + 0x20 N
     - DOWN_EVENTS
     - RO
     - 0
     - bits 15:0, times channel N went down

Counters wrap at 2^16.
The four counters of channel N (all but DOWN_EVENTS) are cleared by
``rst_chN_n``.
A read during that reset or in the 200 ns after it may return any value.
DOWN_EVENTS is cleared by ``hresetn``.
A write of CH_ENABLE or TIMEOUT takes effect in every clock domain within
200 ns.
A new TIMEOUT applies to every outstanding tag and to the waiting request,
by the age that each already has.
STATUS, DOWN_EVENTS and the counters show an event within 200 ns.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - description
   * - ``ahb_hsel``
     - in
     - slave select
   * - ``ahb_haddr[11:0]``
     - in
     - byte address
   * - ``ahb_htrans[1:0]``
     - in
     - transfer type (NONSEQ and SEQ start a transfer)
   * - ``ahb_hwrite``
     - in
     - 1 for a write
   * - ``ahb_hsize[2:0]``
     - in
     - not decoded
   * - ``ahb_hwdata[31:0]``
     - in
     - write data, in the data phase
   * - ``ahb_hready``
     - in
     - previous transfer completed
   * - ``ahb_hreadyout``
     - out
     - low in reset, else 1
   * - ``ahb_hresp``
     - out
     - always 0
   * - ``ahb_hrdata[31:0]``
     - out
     - read data, in the data phase

Where requests meet on one resource
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two lines in flight at the same address
     - Independent.
       Each gets its own slot and fragments and returns the channel's data
       for its own commands.
   * - fills of both halves of one slot in one cycle
     - Both are written, and the line is complete once both bank writes have
       taken place.
   * - picker read and fill write to one bank in one cycle
     - The read goes first.
       The write goes in the next cycle, ahead of any newer write of that
       stream.
   * - read and write of one bank word
     - Cannot happen.
       A slot is picked only after both of its bank writes have taken place,
       and its words are written again only after it has been released and
       allocated anew.
   * - read and write of one slot's entry in the tag memory in one cycle
     - Cannot happen.
       A slot is read only after both fragments are done, and written only
       at allocation.
   * - picker read of one slot and the allocation write of the other slot
       of its 64-bit tag memory word (slots 2k and 2k+1) in one cycle
     - Both take effect.
       The write is masked to the allocated slot's own half, so the read
       returns the picked slot's entry as written at its allocation.
       For example, a read of slot 2k while slot 2k+1 is allocated returns
       slot 2k's entry.
   * - slot release and allocation in one cycle
     - The released slot may be allocated in the next cycle at the earliest.
   * - allocation of a slot and the flush of a channel in one cycle
     - The new line is not flushed.
       Its fragment for that channel, issued while the channel is in reset
       or down, completes at once as flushed.
   * - CH_ENABLE cleared between the two fragment issues of one line
     - The fragment already sent completes normally, the other completes as
       flushed, and the line is returned with ``rsp_poison`` high.
   * - fill and flush of one fragment in one cycle
     - The fragment is completed once, as flushed, and the fill is dropped.
   * - beat 1 sampled in the cycle in which its tag times out, counted as
       in section Timeouts, late and unexpected beats
     - The fragment completes as good.
   * - beat 0 sampled in the cycle in which its tag times out, counted in
       the same way
     - The fragment completes as timeout.
       The beat 0 is not a late beat, and the tag's beat 1 is.
   * - beat for a tag sampled by the edge that samples its command
     - The beat is unexpected, because the tag is not outstanding before its
       command.
       The new command is unaffected.
   * - late beat 1 and allocation of its tag
     - The late beat 1 frees the tag only if the tag's timeout completion has
       already been taken by the core side, and otherwise the taking of that
       completion frees it.
       The tag can be allocated in a later cycle at the earliest.
   * - beat for a tag whose beat 1 has arrived and whose completion is
       still queued
     - The beat is unexpected.
       The completion is taken once, with the data of the tag's own two beats.
   * - credit pulse and command in one cycle
     - Both take effect, and the count is unchanged.
   * - counter read while the counter changes
     - The read returns the value from before or after the change.

Partition ``rdc_chan``
----------------------

``rdc_chan`` has parameter ``OUTSTANDING`` (48 to 96), the number of tags.
Every port is registered inside the partition next to its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - description
   * - ``clk_core``
     - in
     -
     - the top's gated core branch for this partition
   * - ``rst_core_n``
     - in
     - clk_core
     - core-side reset, synchronous, from the top (low during ``rst_core_n``,
       the top's synchronized ``rst_chN_n`` and down)
   * - ``clk_ch``
     - in
     -
     - channel clock from the top's scan mux
   * - ``rst_ch_n``
     - in
     - async
     - raw ``rst_chN_n`` pin, synchronized inside
   * - ``issue_valid``, ``issue_ready``
     - in, out
     - clk_core
     - Fragment issue.
       A fragment is transferred in a cycle where ``issue_valid`` and
       ``issue_ready`` are both high.
       ``issue_ready`` is a flop, high when the request FIFO has two free
       entries.
   * - ``issue_slot[7:0]``, ``issue_half``, ``issue_addr[38:0]``, ``issue_kind[1:0]``
     - in
     - clk_core
     - slot, half, channel address and kind of the fragment
   * - ``fill_valid``, ``fill_ready``
     - out, in
     - clk_core
     - Completed fragment, from a two-entry skid buffer.
       The fields hold while ``fill_valid`` is high and ``fill_ready`` is low.
       ``fill_ready`` reaches only flops.
   * - ``fill_slot[7:0]``, ``fill_half``, ``fill_status[1:0]``, ``fill_data[255:0]``
     - out
     - clk_core
     - status 0 good, 1 read error, 2 timeout
   * - ``cfg_timeout[7:0]``, ``cfg_load``
     - in
     - clk_core
     - TIMEOUT value, held by the top.
       ``cfg_load`` pulses for one cycle when it changes.
       The partition sends the value to its channel side after each
       ``cfg_load`` and after either of its resets ends.
   * - ``stat_busy``
     - out
     - clk_core
     - the core side holds a request, a fill or a configuration transfer
   * - ``stat_down``
     - out
     - clk_ch
     - channel down, a level held until ``rst_ch_n``
   * - ``wake``
     - out
     - clk_ch
     - the completion queue is not empty
   * - ``stat_timeout_gray[15:0]``, ``stat_error_gray[15:0]``, ``stat_late_gray[15:0]``, ``stat_unexp_gray[15:0]``
     - out
     - clk_ch
     - Gray-coded event counts from flops, one bit changing at a time
   * - ``cmd_valid``, ``cmd_data[47:0]``, ``cmd_credit``
     - out, out, in
     - clk_ch
     - channel command port
   * - ``rd_valid``, ``rd_tag[6:0]``, ``rd_beat``, ``rd_data[127:0]``, ``rd_error``
     - in
     - clk_ch
     - channel read port
   * - ``scan_en``, ``scan_in[5:0]``, ``scan_out[5:0]``
     - in, in, out
     -
     - scan chains, chain 0 on ``clk_core`` and chains 1 to 5 on ``clk_ch``
