Lepidolite-NBU interface
========================

This page gives everything that can be seen at the ports and registers of
``nbu_top``, fully enough to verify the block from. The block runs on ``clk``
(909 ps) and ``pclk`` (10 ns), which are asynchronous to each other. Every
handshake is valid/ready and a transfer happens on the rising ``clk`` edge at
which both are high. A cycle number n in this page means the clock edge n
after the handshake edge, which is edge 0.

Ports
-----

Engine ports
~~~~~~~~~~~~

There are eight engine ports, N = 0 to 7. Ports 0 to 3 are served by context
group 0 and ports 4 to 7 by context group 1, which sits in the switched region.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``engN_req_valid``
     - in
     - 1
     - request valid
   * - ``engN_req_ready``
     - out
     - 1
     - request accepted at this edge if valid
   * - ``engN_req_op``
     - in
     - 2
     - 0 fetch, 1 candidate, 2 release, 3 reserved
   * - ``engN_req_phase``
     - in
     - 1
     - bank (phase) that the request addresses
   * - ``engN_req_word``
     - in
     - 6
     - bank entry, 0 to 63
   * - ``engN_req_id``
     - in
     - 4
     - tag returned with the response
   * - ``engN_req_cand``
     - in
     - 64
     - candidate motion vectors, for op 1
   * - ``engN_rsp_valid``
     - out
     - 1
     - response valid
   * - ``engN_rsp_ready``
     - in
     - 1
     - response taken at this edge if valid
   * - ``engN_rsp_kind``
     - out
     - 2
     - 0 data, 1 commit, 2 squash, 3 error
   * - ``engN_rsp_id``
     - out
     - 4
     - ``req_id`` of the request answered
   * - ``engN_rsp_data``
     - out
     - 192
     - context word for kind 0, zero for the other kinds

CTU commands
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``ctu_valid``
     - in
     - 1
     - command valid
   * - ``ctu_ready``
     - out
     - 1
     - command accepted at this edge if valid
   * - ``ctu_cmd``
     - in
     - 32
     - CTU build command, see the next table

.. list-table:: ``ctu_cmd`` fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``x``
     - CTU column, 0 to 59
   * - 11:6
     - ``y``
     - CTU row, 0 to 63
   * - 21:12
     - ``width``
     - picture width in 4-column groups, 1 to 960
   * - 22
     - ``phase``
     - bank to build
   * - 23
     - ``edge_top``
     - top picture edge: set at y = 0, and allowed at any other CTU (a slice
       or tile start). The row above is then not used and not waited for
   * - 24
     - ``edge_left``
     - left picture edge: set at x = 0, and allowed at any other CTU. The CTU
       to the left is then not used
   * - 25
     - ``edge_right``
     - last CTU of its row, x = W-1 (informational, the block uses W)
   * - 26
     - reserved
     - must be 0
   * - 27
     - reserved
     - must be 0
   * - 31:28
     - ``rows``
     - 4-row groups of this CTU inside the picture, 1 to 15, or 0 for all 16

The number of CTUs in a row is W = ceil(``width`` / 16). Group g of the
picture row (g = 16x + i) is inside the picture when g < ``width``.

Reconstruction input
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wb_valid``
     - in
     - 1
     - beat valid
   * - ``wb_ready``
     - out
     - 1
     - beat accepted at this edge if valid
   * - ``wb_kind``
     - in
     - 2
     - 0 bottom row group, 1 right column group, 2 and 3 reserved
   * - ``wb_index``
     - in
     - 8
     - bits 3:0 group within the CTU (0 to 15), bits 7:4 must be 0
   * - ``wb_last``
     - in
     - 1
     - last beat of the CTU's writeback
   * - ``wb_data``
     - in
     - 256
     - bits 191:0 context word, 197:192 CTU x, 203:198 CTU y (not read), 255:204 zero

APB
~~~

The APB slave follows AMBA APB with wait states (``apb_pready``) and errors
(``apb_pslverr``), on ``pclk``. ``apb_paddr`` is a byte address and bits 1:0
are ignored.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
   * - ``apb_paddr``
     - in
     - 12
   * - ``apb_pwdata``
     - in
     - 32
   * - ``apb_prdata``
     - out
     - 32
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each

Clocks, resets, power and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock, 909 ps
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the port
   * - ``presetn``
     - in
     - 1
     - APB reset, active low, asynchronous at the port
   * - ``pwr_sw_iso``
     - in
     - 1
     - 1 isolates the switched region, asynchronous. In scan mode it drives
       the clamps and is static through a pattern set
   * - ``pwr_sw_idle``
     - out
     - 1
     - the switched region has nothing in flight
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - scan test mode, held through every pattern set. The clamps then
       follow ``pwr_sw_iso``
   * - ``scan_in``
     - in
     - 16
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - chain outputs, 0 until the chains are stitched

In functional use ``scan_en`` and ``scan_mode`` are 0. Every other port is
registered at the block boundary.

Outputs are defined in every cycle. While ``engN_rsp_valid`` is 0,
``engN_rsp_kind``, ``engN_rsp_id`` and ``engN_rsp_data`` are 0. While
``apb_pready`` is 0, ``apb_prdata`` and ``apb_pslverr`` are 0, and
``apb_prdata`` is 0 for writes.

Data formats
------------

Context word
~~~~~~~~~~~~

A context word describes one group of four neighbor samples.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 39:0
     - four luma samples, 10 bits each, sample 0 in bits 9:0
   * - 79:40
     - Cb0, Cb1, Cr0, Cr1, 10 bits each
   * - 127:80
     - coding information
   * - 191:128
     - L0 vector (159:128) and L1 vector (191:160)

The fill word has every sample at 512 and bits 191:80 at zero.

Bank entries
~~~~~~~~~~~~

A CTU's context has 64 entries. A fetch returns bits 191:0 of the entry.

.. list-table::
   :header-rows: 1

   * - Entry
     - Contents
   * - 0 to 15
     - above row, line-store groups 16x to 16x+15 of row y-1
   * - 16 to 31
     - above-right row, groups 16x+16 to 16x+31 of row y-1
   * - 32 to 47
     - left column, right column group 0 to 15 of CTU (x-1, y)
   * - 48
     - above-left, group 16x-1 of row y-1
   * - 49
     - header: bits 5:0 x, 11:6 y, 21:12 ``width``, 31:28 ``rows``, rest 0
   * - 50 to 63
     - zero

Each entry also has an ``available`` bit, which is not returned but decides
candidates. An entry is available when it holds a real neighbor, and is
substituted with the fill word and marked not available when:

* above and above-right entries: ``edge_top``, or the group is at or beyond
  ``width``;
* left entries: ``edge_left``, or the entry's row group r (entry 32+r) is at or
  beyond ``rows`` (when ``rows`` is not 0);
* above-left: ``edge_top`` or ``edge_left``.

A left entry that is available is either copied final when the context is
built or marked pending until the writeback of CTU (x-1, y) carries it.

Operation
---------

CTU builds
~~~~~~~~~~

A command is accepted when the command register is empty and fewer than four
accepted CTUs are waiting for their writeback. Commands are built
in the order they are accepted, and every command that is accepted must later
be written back, in the same order. The build of command k waits until:

* bank ``phase`` is free (every engine of its participation mask released it,
  or it was never loaded since reset);
* for ``edge_top`` = 0, CTU (min(x+1, W-1), y-1) has been written back, which
  is command k-W+1 for x < W-1 and command k-W for x = W-1.

At the start of a build the participation mask is latched. It holds engines 0
to 3, and engines 4 to 7 too when the switched region is out of isolation and
out of its reset. The release bits of the bank are cleared and its pending
vector is cleared. The build writes all 64 entries of the bank in both groups
(group 1 only when engines 4 to 7 are in the mask), then sets the bank's
loaded flag. A build takes about 70 cycles when nothing stalls it.

The first command after ``rst_n`` must be a picture start (x = 0, y = 0).
The reserved bits of ``ctu_cmd`` are ignored.

Fetches
~~~~~~~

A fetch is served when its bank is loaded, the engine is in the bank's
participation mask and the engine has not released the bank. Until then it
waits in the port's intake register, and the port accepts no other request.

An op 3 (reserved) request is served like a fetch and answered with kind 3,
also on a pending word, which it never parks.

A served fetch of a word that is not pending returns kind 0 with the entry's
data. Without contention ``rsp_valid`` is first sampled high at edge 4, the
fourth edge after the request handshake. Each group's bank pair delivers one
word per cycle, granted round-robin among its four ports.

A served fetch of a pending word parks in the port's wait register. Only one
fetch can be parked per port: while one is parked, a second fetch of a pending
word waits in the intake register. When the writeback delivers the word, it is
returned as kind 0 with ``rsp_valid`` first sampled high at edge 4 after the
``wb`` handshake of that beat.

Candidates
~~~~~~~~~~

A candidate (op 1) names a left entry (32 to 47) and gives the engine's
speculative vectors in ``req_cand``. It is served under the same conditions
as a fetch, and is answered with one response:

.. list-table::
   :header-rows: 1

   * - Case
     - Response
   * - entry outside 32 to 47, or not available
     - kind 3 (error)
   * - entry not pending
     - kind 1 (commit) if ``req_cand`` equals bits 191:128 of the entry, else
       kind 2 (squash), at edge 4 without contention
   * - entry pending
     - held open until the writeback delivers the word, then commit or squash
       against the delivered word

Each engine can hold four open candidates. A fifth candidate on a pending
entry waits in the intake register. The open candidates of one engine are
answered in the order in which they were opened. Responses of one port
otherwise come in no fixed order, and ``rsp_id`` identifies each.

Releases
~~~~~~~~

A release (op 2) tells the block that the engine has finished with bank
``phase``. It produces no response. A release of a loaded bank by an engine
in its mask that has not released it yet sets the engine's release bit and
squashes the engine's open candidates of that bank (each answered with kind
2). Every other release (a second release, a release of a bank that is not
loaded, or by an engine outside the mask) is ignored and counted in
``DOUBLE_RELEASE``. A release waits in the intake register while the port has
a fetch of that bank parked. A bank is free once every engine in its mask has
released it.

The engines must keep the first two rules, and the CTU control and the power
controller the third:

* An engine sends requests for the next CTU only after releasing the bank of
  the current one, because a fetch or candidate that waits in the intake
  register blocks the port, and because the reconstruction of the current CTU
  depends on the engine's answers.
* An engine's first request for a CTU is a fetch or a candidate, and its
  release follows it. The first request waits in the intake register until
  the bank is loaded, so the release that follows always finds the right
  CTU. A release that reaches an unloaded bank is ignored, and the bank is
  then never freed. An engine that has no use for a CTU fetches its header
  (entry 49) and then releases it.
* If engines 4 to 7 are to take part, lower ``pwr_sw_iso`` only while
  ``ctu_ready`` is high, and present no command from then, and from the end
  of ``rst_n``, until ``eng4_req_ready`` to ``eng7_req_ready`` are high.
  Engines 4 to 7 then work on exactly the CTUs whose commands are accepted
  after that. The mask of a command accepted earlier may or may not hold
  them, because it is latched when the build starts.

Writeback
~~~~~~~~~

The writeback of a CTU starts only after every engine in the CTU's mask has
released its bank. The writeback of one CTU is 32 beats, in any order: the 16 bottom-row groups
(``wb_kind`` 0) and the 16 right-column groups (``wb_kind`` 1). The last beat
has ``wb_last`` = 1. Bottom-row group i of CTU (x, y) is written into the line
store as group 16x+i. Right-column group r is written into the left store and
is the final neighbor of entry 32+r of CTU (x+1, y). If that entry is pending
in a bank, the word is written into the bank in both groups, its pending bit
is cleared, and it is delivered to every port whose parked fetch waits for it
and to every open candidate on it. Beats of kind 2 and 3 are accepted and write nothing, but
``wb_last`` on such a beat still ends the CTU. Bits 7:4 of ``wb_index`` and
bits 255:204 of ``wb_data`` are ignored. The block writes where the beat's
CTU x says, so a beat must name the CTU that is being written back. Its CTU y
(bits 203:198) is not read, because the line store is indexed by column group
and the left store by slot. The
block can take one beat per cycle. It
drops ``wb_ready`` for one cycle when it saves the above-left group, so no
beat is taken at edge 1 after the handshake of bottom-row group 15. It also
holds ``wb_ready`` low while the stager checks the left-store slot that a
right-column beat writes. A group 15 beat taken while a right-column beat
waits for that check is saved when the check ends, with ``wb_ready`` still
low, so ``wb_ready`` does not fall again for that save once it has risen.

Responses and queues
~~~~~~~~~~~~~~~~~~~~

Once ``rsp_valid`` is high, ``rsp_kind``, ``rsp_id`` and ``rsp_data`` stay
unchanged until the handshake, unless a reset of the port's logic clears
them.

Each port has an output queue of ``QUEUE_DEPTH`` entries (default 2). A port
holds one credit for each queue entry. A read, a parked fetch and a verdict
each take a credit when they are committed, and the credit returns at the
response handshake. A port with no free credit is served nothing. With
``QUEUE_DEPTH`` = 2 one port can receive a word every second cycle, so four
ports streaming saturate their group.

Ordering and collisions
-----------------------

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a fetch and the late write of the same word
     - A fetch checked before the broadcast cycle parks and receives the
       forwarded word. A fetch checked in the broadcast cycle waits one cycle
       in the intake register and then reads the written bank. A fetch checked
       later reads the bank. In every order it returns the final word.
   * - a late write and a read granted in the decode cycle of that late word
     - A port with a parked fetch is granted no read in the cycle in which a
       late word is decoded, so the forwarded word and a bank read never reach
       its data register on one edge.
   * - the stager's copy and a writeback of the same left-store entry
     - Right-column beats for a left-store slot wait while the stager checks
       that slot, so the entry is either copied by the stager or forwarded,
       never lost.
   * - a late word and a verdict due for the same port
     - In the cycle in which a late word is decoded, a port with a parked
       fetch, or with a fetch in its intake register, takes no verdict. The
       verdict is delivered in a later cycle.
   * - a verdict, a parked fetch and a read due in one cycle on one port
     - Each takes a credit, the verdict first, so a port never commits more
       words than it has credits.
   * - a late write and a bank swap
     - A late word is written only into a bank that still holds the CTU it
       belongs to. A bank that was freed or rebuilt in the meantime is left
       alone, and the word is kept only in the left store.
   * - a late write and a build in the same bank
     - The late write goes first and the stager's write waits one cycle.
   * - a candidate and its final in the same cycle
     - A candidate checked in the broadcast cycle of its word waits one cycle
       and is then answered against the bank. One opened in the broadcast
       cycle is compared with the broadcast word as it opens.
   * - a release and the late word of the engine's open candidate
     - A release taken at or before the edge of the ``wb`` handshake of the
       candidate's word squashes the candidate. A release taken later leaves
       it to be answered against the word, also while its verdict waits
       behind an older candidate. A release that waits behind a parked fetch
       counts as taken one edge before it leaves the intake register.
   * - a double release
     - ignored and counted, see Releases
   * - a fetch of an unloaded phase
     - waits in the intake register until the bank is loaded
   * - the writeback and the stager on the above-left group
     - Before the bottom-row beat of group 15 of CTU (x, y) overwrites line
       store group 16x+15, the old group is saved. The build of CTU (x+1, y)
       takes the saved copy when that writeback has happened and the line
       store otherwise, so it always gets row y-1.
   * - a BIST start during traffic
     - refused with ``apb_pslverr``, see Memory BIST
   * - an APB access during the APB reset
     - not accepted (``apb_pready`` low) until ``presetn`` has been high for
       two ``pclk`` edges
   * - isolation with traffic in flight
     - see Switched region

Resets
------

Each reset is synchronized by two flip-flops in its own domain. No port
accepts a transfer while the logic behind it is in reset: ``req_ready``,
``ctu_ready``, ``wb_ready``, ``rsp_valid`` and ``apb_pready`` are low.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n``
     - Resets all of the ``clk`` logic, the switched region included: banks
       unloaded, masks and counters cleared, left-store entries invalid, the
       scoreboard and forwarding buffer empty, BIST results cleared. The SRAM
       contents are kept but never used before they are written again. An
       APB access that is in flight waits until the core leaves reset and is
       then completed. A read returns the value of before the reset if the
       core handled it before, and that of after otherwise, so either can be
       seen.
   * - ``presetn``
     - Resets the ``pclk`` side of the APB interface only. Core traffic goes
       on, and registers keep their values. A ``CTRL`` write that it cuts
       short may or may not take effect.
   * - region reset
     - Held while the region is isolated and for 4 ``clk`` cycles after
       isolation ends. Resets ports 4 to 7 and group 1 only.

``rst_n`` must be held low for at least 8 ``clk`` cycles, and ``presetn`` for
at least 4 ``pclk`` cycles, with the clock running. At power-up ``presetn``
must have been low for 4 ``pclk`` cycles before ``rst_n`` rises, so that no
request left over from the power-up state of the APB side reaches the core. The first request after a
reset ends can be given in the first cycle in which the port's ready is
high.

After ``rst_n`` the region stays isolated until the synchronizer has taken
``pwr_sw_iso``, and in reset for 4 cycles more. With ``pwr_sw_iso`` at 0,
``eng4_req_ready`` to ``eng7_req_ready`` therefore rise about 10 cycles after
``rst_n``, against about 4 for ``ctu_ready``. A command taken before they
rise may be built with or without engines 4 to 7 (see Releases).

Switched region
---------------

``pwr_sw_iso`` is synchronized into ``clk`` by two flip-flops that reset to 1.
While the synchronized copy is 1 the region is isolated: it is held in reset,
bits 4 to 7 of every participation mask are cleared (which can free a bank),
the open candidates of engines 4 to 7 are dropped, and no build writes
group 1. The outputs of ports 4 to 7 are clamped to 0. When the synchronized
copy falls, the region stays in reset with the clamps closed for 4 more
cycles, and then engines 4 to 7 are ready again. Their fetches are served from
the next CTU that is built with them in its mask.

In functional use the clamps are closed by a ``clk`` register that follows
the isolated state, and, while ``rst_n`` is low, by ``pwr_sw_iso`` directly,
so that they are closed before the clock runs. The power controller must raise
``pwr_sw_iso`` at least 4 ``clk`` cycles before VDD_SW falls and lower it at
least 4 cycles after VDD_SW is good.

``pwr_sw_idle`` is 1 when the region is isolated, or when ports 4 to 7 hold no
request, parked fetch, response or open candidate and no build is writing
group 1. It is registered, so it follows one cycle late: it falls at the
edge after one of ports 4 to 7 takes a request.

Scan mode and isolation
~~~~~~~~~~~~~~~~~~~~~~~

While ``scan_mode`` is 1 the clamps follow ``pwr_sw_iso`` alone. At 1 every
clamped output is 0: the outputs of ports 4 to 7, ``scan_out[15:11]``, and
the region's traffic into the always-on logic. At 0 the clamps pass the
region. The clamp registers and the synchronizer play no part, because every
pattern loads them. A change of ``scan_mode`` while ``pwr_sw_iso`` is 1 and
the clamps are already closed (by the clamp register or by ``rst_n`` low)
never opens a clamp, not even for a moment.

``pwr_sw_iso`` must not change during a pattern set, from the first shift
to the last unload, because capture is not timed against it. Between pattern
sets it can change with both rails on. It must be 1 whenever VDD_SW is off,
and VDD_SW is switched in the same order as in functional use.

.. list-table::
   :header-rows: 1

   * - VDD_SW
     - ``pwr_sw_iso`` in a pattern set
     - Clamped outputs
     - ``scan_out[15:11]``
   * - on
     - 0
     - the region's outputs
     - the region's chains
   * - on
     - 1
     - 0
     - 0
   * - off
     - 1
     - 0
     - 0

After a pattern set every register holds pattern data, the clamp registers,
the synchronizers and the APB registers included, so the block must be reset
with ``rst_n`` and ``presetn`` before functional use. With VDD_SW off, scan
mode is left in this order:

.. list-table:: Leaving scan mode with VDD_SW off
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Action
     - Condition
   * - 1
     - end the last pattern set with ``scan_en`` at 0
     - ``pwr_sw_iso`` stays 1
   * - 2
     - drive ``rst_n`` low
     - ``scan_mode`` still 1
   * - 3
     - lower ``scan_mode``
     - ``rst_n`` low, ``pwr_sw_iso`` 1
   * - 4
     - keep ``rst_n`` low with ``clk`` running
     - at least 8 ``clk`` cycles after step 3. The clamp registers are set
       at the third edge
   * - 5
     - release ``rst_n``
     - ``pwr_sw_iso`` stays 1 until VDD_SW is on and good, as in functional
       use

Up to step 3 the clamps are closed by the scan-mode rule, and from step 3 by
``pwr_sw_iso`` while ``rst_n`` is low, so no clamped output leaves 0. Leaving
scan mode with ``rst_n`` high can open clamps for up to three ``clk`` edges
while the clamp registers still hold pattern data, and pass the region's
floating outputs into the always-on logic.

Registers
---------

Registers are 32 bits wide. Every access crosses into the core through a
handshake and takes about 4 ``pclk`` cycles. The core handles it in one
``clk`` cycle, and a read returns the values of that cycle. An access to an
address not in the table, a write to a read-only register or a read of
``CTRL`` ends with ``apb_pslverr``, returns 0 and changes nothing. Counters
wrap and are cleared by ``rst_n`` and by ``CTRL.CLEAR``. Events in the cycle
in which ``CLEAR`` acts are not counted. ``CLEAR`` acts at the edge that ends
the cycle in which the core handles the write, or one edge later when it is
written with ``BIST_START`` and the start is taken. A write of ``CTRL`` that
is refused (see Memory BIST) does not clear either.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4E42_5501
   * - 0x004
     - ``CTRL``
     - WO
     - bit 0 ``CLEAR`` clears the counters, bit 1 ``BIST_START`` starts the
       memory BIST
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 idle, bit 1 region isolated, bit 2 BIST running, bit 3 BIST done,
       bits 5:4 loaded flags of group 0's banks 1 and 0 (1 from the end of
       the build until the bank is free), bit 6 a held command waiting for
       the CTU above and to the right to be written back (not for its bank)
   * - 0x010
     - ``CTU_COUNT``
     - RO
     - CTUs built, each counted when its build ends
   * - 0x014
     - ``WORD_COUNT``
     - RO
     - kind 0 responses of all ports, counted at the handshake
   * - 0x018
     - ``LATE_COUNT``
     - RO
     - late words written into banks, one for each word
   * - 0x01C
     - ``DOUBLE_RELEASE``
     - RO
     - releases ignored
   * - 0x020
     - ``ERROR_COUNT``
     - RO
     - kind 3 responses of all ports, counted at the handshake
   * - 0x024
     - ``BIST_PASS``
     - RO
     - bits 12:0, one per macro, the macro was tested and passed
   * - 0x028
     - ``BIST_FAIL``
     - RO
     - bits 12:0, one per macro, the macro was tested and failed

The block is idle when no command is held or being built, every bank is free,
every accepted CTU has been written back, and the ports, the forwarding
buffer and the scoreboard are empty. ``STATUS`` bit 0 shows this state as it
is in the cycle in which the core handles the read, so the block reads idle
at once after ``rst_n``.

The counters take the responses of ports 4 to 7 at their pins, after the
clamps, so a response whose handshake falls on the edge at which the clamps
close is counted.

Memory BIST
-----------

A write of ``CTRL.BIST_START`` = 1 is refused with ``apb_pslverr`` unless, in
the cycle in which the core handles it, the block is idle and no port takes
a transfer (CTU command, writeback beat or engine request) at the edge that
ends that cycle. From that edge the ready outputs of the engine, CTU and
writeback ports are low, for one cycle if the start is refused. If it is
taken, they stay low until the edge after ``STATUS`` bit 3 rises, and no
build starts before then. The APB stays usable throughout.

A start that is taken runs a March C- test on all 13 macros in parallel at
``clk``, with solid backgrounds, which takes about 2,600 cycles. While it
runs, ``STATUS`` bit 2 is 1 and bit 0 reads idle. A start clears ``STATUS``
bit 3, ``BIST_PASS`` and ``BIST_FAIL``. At the end ``STATUS`` bit 3 is set and
each macro's bit is set in ``BIST_PASS`` or ``BIST_FAIL``. A start that the
core handles while the BIST runs ends without a slave error, because the block
reads idle, and is ignored, and the run goes on. Only a start handled in the
last cycle of the run, which ends at the edge at which bit 3 rises, begins a
new run at the next edge. A macro of the switched region that is isolated when
the test starts is not tested, and neither of its bits is set. ``pwr_sw_iso``
must not change while the BIST runs. Macro numbering:

.. list-table::
   :header-rows: 1

   * - Bits
     - Macros
   * - 3:0
     - line store ``fakeram_256x128``, memory 0 to 3
   * - 7:4
     - line store ``fakeram_256x64``, memory 0 to 3
   * - 9:8
     - group 0 banks, phase 0 and 1 (``fakeram7_64x256``)
   * - 11:10
     - group 1 banks, phase 0 and 1 (``fakeram7_64x256``, switched region)
   * - 12
     - left store (``fakeram7_64x256``)

The BIST overwrites the line store, the left store and the banks. After it,
the next command must be a picture start.
