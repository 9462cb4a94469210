Lepidolite-NBU specification
============================

Lepidolite-NBU is the CTU neighbor prefetch and reconstruction writeback unit
of a real-time HEVC/VVC encoder core. For each 64x64 CTU it builds the above,
above-right and left neighbor context that the core's eight mode-decision
engines read, and it writes the final reconstruction of each CTU back into the
line stores that the next CTU row reads. The chip is a live-streaming
transcoder with eight encoder cores and one of these blocks in each. The block
handles 10-bit 4:2:0 pictures up to 3840 samples wide.

The block is one flat ASAP7 design, ``nbu_top``, clocked at 1.1 GHz (909 ps),
of about 48,000 instances and 13 SRAM macros. Engines 4 to 7 are switched off
by the board regulator in 1080p and low-delay modes, so the logic that serves
them sits in a switched region on ``VDD_SW``. Everything else is on ``VDD``.

What can be seen at the ports and registers, with every cycle count and
collision outcome that the testbench checks, is given in the interface
specification. This page describes how the block is built to meet it, and
derives its sizes, budgets and margins. Areas, cell counts and power figures
are the plan's estimates unless a run is named, and figures that rest on the
typical-only SRAM views are estimates as well.

The RTL is frozen. No change to ``rtl/`` is made from here on except as an
ECO, and the outline is fixed (see Floorplan).

Release 1.1 changes the clamp control in scan mode (see Switched region). In
functional use it also mends the refusal of a BIST start, the idle bit of
``STATUS`` and the count of the responses of ports 4 to 7 (see the interface
specification, sections Registers and Memory BIST). It is a layout of its
own in the slot of release 1.0: the outline, the pin shapes and the pin
order are those of release 1.0, and synthesis, placement, the clock tree and
routing are done again for the patched RTL.

The tree holds release 1.0: its RTL, testbench, design file, constraints,
UPF, synthesis script and layout scripts, so that ``make`` rebuilds the 1.0
database with its released DEF checksum. Release 1.1 is ECO 1 and ECO 2.
ECO 1's changes to the RTL, testbench, design file, UPF, scan shift
constraints and synthesis script are patches (``eco/eco1/*.patch`` and
``tools/synth_eco1.patch``). ECO 2 mends the RTL (``eco/eco2/rtl.patch``)
and sets release 1.1's layout apart (``eco/eco2/settings.patch``: pins
copied from release 1.0's floorplan, and an SRAM clock lead of 20 ps, see
SRAM clock lead). ``make eco1-tree`` applies the patches of ECO 1 and then
those of ECO 2 to a copy of the tree in ``build/eco1/src``, and ``make eco1``
runs the tree's flow in that copy and writes release 1.1's layout and views
under ``build/eco1``. ``signoff/nbu_eco1.toml`` signs it off with the
block's limits and a ``[frozen]`` table that holds its pins, pin order and
outline to those of ``build/pnr/final.def``. This specification describes release 1.1,
and says where release 1.0 differs. Release 2.0 puts release 1.1 on a new
layout at 1.2 GHz (see Release 2.0, the 1.2 GHz grade).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Job
     - Supply
   * - ``nbu_ctu_ctrl``
     - Accepts CTU commands and holds each build until its bank is free and
       its above-right source has been written back. Keeps the loaded flag,
       the participation mask and one release bit per engine for each bank.
     - VDD
   * - ``nbu_stager``
     - Reads the line store and the left store, substitutes picture edges,
       writes the idle bank of both groups and marks late left words pending.
     - VDD
   * - ``nbu_linestore``
     - Four 256x128 (samples and coding information) and four 256x64 (L0/L1
       vectors) holding the CTU row above. Saves the above-left group before
       the writeback overwrites it.
     - VDD
   * - ``nbu_leftstore``
     - One 64x256 holding the right column of up to four CTUs, each entry
       tagged with the CTU that wrote it, with valid bits in flip-flops.
     - VDD
   * - ``nbu_writeback``
     - Accepts reconstruction beats, updates the line store and the left store,
       and feeds the forwarding buffer and the scoreboard.
     - VDD
   * - ``nbu_fwd_buf``
     - Forwarding buffer of one entry, whose register drives the broadcast
       to all eight ports and writes each late word into the bank of its CTU
       in both groups.
     - VDD
   * - ``nbu_ctx_group`` (2)
     - One bank pair (two 64x256), the round-robin arbiter of its four ports,
       the pending vector of each bank, and the read pipeline with bank select
       and late-write substitution.
     - group 0 VDD, group 1 VDD_SW
   * - ``nbu_port`` (8)
     - Request intake, wait register with its forwarding compare, port data
       register, and the output queue of ``QUEUE_DEPTH`` entries shared by
       data and verdicts.
     - ports 0 to 3 VDD, 4 to 7 VDD_SW
   * - ``nbu_scoreboard``
     - Up to four open candidates per engine, and the final coding information
       and vectors of the latest left column (16 entries). Answers commit or
       squash in the order of opening per engine.
     - VDD
   * - ``nbu_apb_regs``
     - Control, status and counters on ``clk``, with the APB side on ``pclk``
       and handshake crossings between the two.
     - VDD
   * - ``nbu_mbist``
     - March C- test of all 13 macros in parallel, with a compare in each SRAM
       wrapper.
     - VDD
   * - ``nbu_region_sw``
     - Wrapper of ports 4 to 7 and group 1, the one instance that the UPF
       places on VDD_SW.
     - VDD_SW
   * - ``nbu_sram_256x128``, ``nbu_sram_256x64``, ``nbu_sram_64x256``
     - SRAM wrappers with the BIST multiplexer, scan gating of the read data
       and the BIST compare.
     - as placed
   * - ``nbu_clock_gate``, ``nbu_sync``, ``nbu_clock_mux``, ``nbu_iso_clamp``
     - Root clock gates, two-flop synchronizers, the scan clock multiplexer of
       the ``pclk`` registers, and the isolation clamps.
     - as placed

Data flow
---------

A CTU command enters ``nbu_ctu_ctrl``. Its build starts when the bank named
by its phase is free and the CTU above and to the right has been written back
(see the interface specification, section CTU builds). At the start the
participation mask of the bank is latched, its release bits and pending vector
are cleared, and the left-store valid bits of the slot that this CTU will
write are cleared.

The stager then fills the idle bank of each group. Line-store group g lives in
memory g mod 4 at entry g/4, so 3840 samples (960 groups) take 240 of the 256
entries. A 256x128 entry holds the samples and coding information of one group
(40 + 40 + 48 bits), and the 256x64 entry at the same address holds its
vectors. One read of a memory pair therefore gives a whole 192-bit context
word, and the four pairs give four groups per cycle. The left column comes
from the left store. The stager copies a left-store entry as final only when
its valid bit is set and its tag names the CTU to the left of the one being
built, and otherwise marks the entry pending in the bank. The read, the tag
check and the pending mark are one step, and a right-column beat for the same
slot waits behind it, so a late word is either copied or forwarded and cannot
be lost. A bank entry is 256 bits: the context word and 64 bits of side
information (availability, substitution, phase). The last write of the build
sets the bank's loaded flag.

Engines fetch words by index from the banks of their group. A fetch or a
candidate is served only when its bank is loaded, the engine is in the bank's
mask and the engine has not released the bank. Until then it waits in the
port's intake register and blocks the port, which is why engines must request
the next CTU only after releasing the bank of the current one (see the
interface specification, section Releases).

When the reconstruction stage finishes a CTU, the writeback writes its bottom
row into the line store and its right column into the left store. A
right-column word whose entry is pending in a bank is a late word. The
forwarding buffer writes it into that bank in both groups, clears the pending
bit and broadcasts it to the ports, where a parked fetch or an open candidate
on that word takes it. The buffer is one entry deep, because nothing can
hold its head: no read of its bank is granted in the broadcast cycle, the
stager replays a write that meets it, and a verdict yields to it. With one
beat per cycle a second entry would never fill. Before the bottom-row beat of group 15 overwrites
line-store group 16x+15, the old group is saved as the above-left neighbor of
the next CTU. The save reads the memory for one cycle, and ``wb_ready`` falls
for that cycle.

The scoreboard holds each engine's speculative candidates and answers them
with commit or squash against the final vectors. A candidate on a word that
is no longer pending is answered at once against the bank, which holds the
final word from the moment the late write clears the pending bit, so a
candidate that arrives after its final never waits.

Pipelines and latency
---------------------

Edges are counted from the handshake edge, which is edge 0. A response is
counted at the edge that first samples ``rsp_valid`` high, and the limit for
both paths below is 4.

.. list-table:: Fetch
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Work in the cycle before the edge
     - Register loaded at the edge
   * - 0
     - request handshake
     - intake register
   * - 1
     - arbiter checks the loaded flag, mask, release bit and pending bit,
       grants and drives the macro address
     - macro address, credit taken
   * - 2
     - SRAM read, bank select, late-write substitution
     - port data register, beside the bank
   * - 3
     - transfer across the block
     - output queue, beside the pins
   * - 4
     - ``rsp_valid`` presented
     - engine samples the response

A fetch whose word is pending at the edge 1 check parks in the port's wait
register with a credit and issues no read.

.. list-table:: Late word
   :header-rows: 1
   :widths: 10 55 35

   * - Edge
     - Work in the cycle before the edge
     - Register loaded at the edge
   * - 0
     - ``wb`` handshake
     - writeback input register
   * - 1
     - decode (the decode cycle)
     - forwarding-buffer entry
   * - 2
     - broadcast from the entry register, wait-register compare in each port,
       bank write in each group (the broadcast cycle)
     - port data register, pending bit cleared
   * - 3
     - transfer across the block
     - output queue
   * - 4
     - ``rsp_valid`` presented
     - engine samples the response

The entry register drives the broadcast directly, because a separate
broadcast register would add a fifth cycle. The port data register takes its
word from either bank of the pair or, for a parked fetch, from the broadcast
(the late-write substitution). Two rules keep the pipelines apart where they
meet on one word or one register (see the interface specification, section
Ordering and collisions):

* A port with a parked fetch is granted no read in the decode cycle. A read
  granted then would load the port data register at edge 2, on the same edge
  as the forwarded word.
* A fetch or candidate whose pending check falls in the broadcast cycle is
  held one cycle in the intake register. It would otherwise park after the
  compare had passed and never be woken. One cycle later the bank holds the
  word.

A build writes the 64 entries of a bank one per cycle, in both groups at once.
With a few cycles of read latency in front, it takes about 70 cycles. A late
write into a bank that is being built goes first, and the stager waits one
cycle. The writeback takes one beat per cycle, 32 beats per CTU.

Credits and throughput
----------------------

Each group's bank pair delivers one context word per cycle, because its
arbiter grants one read per cycle for both banks and all four ports. At 4Kp60
the budget is about 9,000 cycles per CTU (1.1 GHz over 60 x 34 CTUs and 60
pictures per second gives 8,987), and engines fetch the 48-word context again
for every candidate partition. The goal is at least 950 words per 1,000
cycles in each group while all eight ports stream and the writeback runs at
full rate, and the same in group 0 while the region is isolated.

Every word that will enter a port's output queue holds a credit from the
moment it is committed. Issued reads, parked fetches and verdicts each take
one, and the scoreboard holds a verdict until its port has a free credit. A
port with no free credit is granted nothing. Without back-pressure a credit
is taken at edge 1 and returns at the response handshake on edge 4, and the
arbiter can grant it again in the next cycle. A credit therefore carries one
word every 4 cycles, and a port streams at most ``QUEUE_DEPTH``/4 words per
cycle.

With depth 1 each port reaches 0.25 word per cycle, and four ports together
reach exactly the bank rate with no slack. A port that skips one grant (for a
verdict, a parked fetch or a cycle without a request) cannot make it up, so
depth 1 is expected to miss 950. With depth 2 each port reaches 0.5, and the
four ports ask for twice what the bank delivers, so the group stays saturated
even with two ports waiting. Depth 3 adds nothing to a saturated group and only
speeds up a port that streams with few others.

A late write takes the macro for one cycle in each group, so it steals one
read cycle there. That is 16 cycles per CTU against about 9,000, or 0.2%. A
bank swap costs nothing, because requests carry their phase and both banks of
a pair stay readable until they are released.

Queue depth
-----------

``QUEUE_DEPTH`` on ``nbu_top`` sets the output queue of every port. Its range
is 1 to 3, and 2 is planned. It is the parameter that moves the instance count
most, about 3,300 instances a step (eight ports of about 200 bits each with
their multiplexers). The final value is chosen after trial synthesis. If you
change it, the outline and the throughput figures must be checked again.

.. list-table::
   :header-rows: 1

   * - ``QUEUE_DEPTH``
     - Port rate (words per cycle)
     - Group rate, four ports streaming
     - Instances (plan's estimate)
   * - 1
     - 0.25
     - 1.0 with no slack, expected to miss
     - about 42,700
   * - 2
     - 0.5
     - 1.0, saturated
     - about 46,000
   * - 3
     - 0.75
     - 1.0, saturated
     - about 49,300

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
     - Power for IR (mW each)
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - line store, samples and coding information
     - 3.0
   * - ``fakeram_256x64``
     - 4
     - 16.72 x 42.0
     - line store, L0/L1 vectors
     - 2.0
   * - ``fakeram7_64x256``
     - 4
     - 33.25 x 46.8
     - context banks, one pair per group
     - 2.5
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - left store
     - 2.5

All 13 are single-port, with every pin on the left edge in M4. The kit gives
them a typical view only (0.7 V, 25 C) with a 218 ps read, 50 ps setup and
50 ps hold. Sign-off derates these views by 10%, which makes the read 240 ps,
and every figure that rests on them is an estimate.

The kit's behavioural models of ``fakeram_256x128`` and ``fakeram_256x64`` OR
the new data into the old word. Line-store rewrites would corrupt, and the
march element that writes 0 over 1 would fail in netlist simulation. The kit
has only an empty black box for ``fakeram7_64x256``. The project therefore
writes its own models of all three, in which a write replaces the word. Read
data is used only in the cycle after a read, so a model may leave it unknown
at other times.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``pclk``
     - VDD_SW
   * - ``func``
     - 909 ps
     - 10 ns, asynchronous
     - on
   * - ``func_swoff``
     - 909 ps
     - 10 ns, asynchronous
     - off, region isolated
   * - ``shift``
     - 10 ns
     - replaced by ``clk``
     - on, or off with ``pwr_sw_iso`` at 1

APB requests cross into the core through a handshake with two-stage
synchronizers (``nbu_sync``), and the answer crosses back the same way. The
data of a crossing is held stable by the handshake, so only its delay is
constrained, by a ``set_max_delay -ignore_clock_latency`` of one ``clk``
period on each crossing path. In scan mode ``nbu_clock_mux`` gives the
``pclk`` registers ``clk``, so shift and capture use one clock and need no
lockup latches.

Each reset is synchronized by two flip-flops in its own domain. Every
register resets synchronously, because ASAP7 has no scan flip-flop with an
asynchronous reset. ``pwr_sw_iso`` is synchronized into ``clk`` the same way,
by two flip-flops that reset to 1. What each reset does alone is given in the
interface specification, section Resets.

Clock gating and idle power
---------------------------

Clock gates with a test enable (``ICGx*``, SE from ``scan_en``) sit near the
clock root, one for each port, each group, the stager, the writeback, the
forwarding buffer, the scoreboard and the BIST, 15 in all. A gate at the root
stops the whole subtree below it, buffers and wires included. A gate at the
leaves stops only the flip-flop clock pins, while the tree above them keeps
toggling. Synthesis may infer further gates below the root gates.

Each gate's enable includes its branch's synchronous reset, so that a reset
always reaches a gated branch. Without it a core reset left a half-built
context in the stager, and the region's valid bits came up random after
isolation.

Idle means both rails on, the clock running and no CTU in flight. Only three
parts must see an event in the cycle it arrives: the request intakes (one
78-bit register per port), the CTU control, which must take a command, and
the register file, whose APB side runs on ``pclk``. No reconstruction beat can arrive
while no CTU is in flight, so the writeback, forwarding buffer, stager and
groups start only after the CTU control has accepted a command, and the
scoreboard and the rest of a port only after its intake has. Their gates can
stay off until then. The intakes hold 624 flip-flops in all, a small share of
the block's registers. The plan estimates idle standard-cell power at 7 to
11% of full load, against the limit of 15%. It is measured from the
testbench's idle and workload runs.

Switched region
---------------

``nbu_region_sw`` holds ports 4 to 7, group 1 with its two banks, and the
forwarding compare of those ports. It is on VDD_SW. Everything else is on VDD,
and VSS is shared and joined in metal. The UPF declares both domains and an
isolation strategy at the parent. The clamps are ``nbu_iso_clamp`` instances
in ``nbu_top``, placed on the always-on side of the fence. Every signal that
leaves the region is clamped, which includes the engine 4 to 7 outputs, the
candidate and release traffic to the scoreboard and the CTU control, the busy
flags of ports 4 to 7 for the idle terms, the BIST flags of the region's two
macros, and the scan outputs of the region's chains. Outputs clamp to 0,
which keeps every valid and ready low.

The status clamp group also passes the ports' own word and error reports,
which are registered one edge after the handshake and are not used. The
counters take the responses of ports 4 to 7 instead from their pins after
the clamps (``rsp_valid``, ``rsp_kind`` and ``rsp_ready``), at the
handshake, in always-on registers. A response taken at the edge at which the
clamps close is therefore counted (see the interface specification, section
Registers).

In functional use each of the ten clamp groups is closed by a ``clk``
register of its own (``clamp_closed_q``), which follows the synchronized
isolation and stays set through the 4 reset cycles after it. While ``rst_n``
is low the raw ``pwr_sw_iso`` is ORed in, so that the clamps are closed
before the clock runs. Outside reset and scan mode the raw input is not
used, because an asynchronous change of a clamp would reach always-on
registers (the scoreboard, the CTU control, the counters) inside their setup
window. A release or candidate could then be half taken. From the register
the clamp changes just after a clock edge, on an ordinary timed path.

In the table, S is the edge at which the synchronized copy rises and F the
edge at which it falls.

.. list-table:: Isolation sequence
   :header-rows: 1
   :widths: 35 15 50

   * - Step
     - Edge
     - Effect
   * - ``pwr_sw_iso`` rises
     - S, the second or third edge after it
     - synchronized copy rises, ``STATUS`` bit 1 reads 1
   * - region isolated
     - S+1
     - region reset and clamp registers set, so the region is held in reset,
       its outputs are clamped to 0 and group 1 is no longer built. A
       response of ports 4 to 7 taken at this edge is still counted
   * - masks follow
     - S+2
     - bits 4 to 7 of every mask cleared, open candidates of engines 4 to 7
       dropped, ``pwr_sw_idle`` high
   * - VDD_SW off, later on and good
     - any
     - power controller
   * - ``pwr_sw_iso`` falls
     - F, the second or third edge after it
     - synchronized copy falls
   * - region reset
     - F+1 to F+3
     - region gates forced on, region in reset, clamps closed
   * - region released
     - F+4
     - region reset and clamp registers cleared, clamps open
   * - ports ready
     - F+5
     - ports 4 to 7 raise ``req_ready``, fetches wait for the next CTU built
       with engines 4 to 7 in its mask

The rise is asynchronous and can miss the first edge, so the clamps are closed
at most 4 cycles after it. This is why the power controller must raise
``pwr_sw_iso`` at least 4 ``clk`` cycles before VDD_SW falls. It must lower it
at least 4 cycles after VDD_SW is good, so that the region has been clocked
in reset before its release starts.

Clamps in scan mode
~~~~~~~~~~~~~~~~~~~

In scan mode the clamps follow the ``pwr_sw_iso`` port alone. They are closed
while it is 1 and open while it is 0::

   closed = scan_mode ? pwr_sw_iso : (clamp_closed_q | (pwr_sw_iso & ~rst_n))

The clamp registers and the isolation synchronizer are scan flip-flops that
every pattern loads, so they can't hold the clamps during a test. The port
can. With ``pwr_sw_iso`` at 0 the region is observed directly, and with it
at 1 the region's outputs are held at 0, so the always-on logic and the
clamps themselves can be tested with VDD_SW off. Functional use is not
changed.

Each ``clamp_closed_q`` bit drives one AND-OR gate in ``nbu_clamp_control``
(instance ``u_iso_control``), whose output is the active-low enable of its
clamp group (q stands for the register bit)::

   clamp_n = ~q & ~pwr_sw_iso  |  ~q & ~scan_mode & rst_n  |  scan_mode & ~pwr_sw_iso

While both rules close the clamps, every term is held at 0 by an input other
than ``scan_mode``. The first and third terms are held by ``pwr_sw_iso``, and
the second by q or ``rst_n``. A change of ``scan_mode`` in that state
therefore never opens a clamp for a moment, as a plain multiplexer on
``scan_mode`` could. The first term is the consensus of the other two on
``scan_mode``. It holds the enable high while both rules open the clamps, so
that a change of ``scan_mode`` with the region running does not close them
for a moment either. The cells are instantiated in the RTL and kept through
synthesis, which would otherwise remove the redundant term.

``make clamp-hazard`` proves both properties on the netlist as laid out, by
ternary simulation: with ``scan_mode`` unknown and only the clamp registers
and ``pwr_sw_iso`` held, each cell is evaluated by its Liberty function in
three-valued logic, and every clamp enable must stay constant. An enable
that stays constant with ``scan_mode`` unknown holds its value while
``scan_mode`` moves, whatever the cell and wire delays, provided that each
library cell holds its output while one input moves and another input
controls it; that cell-level assumption is not checked. Without the
consensus term the proof fails on the state in which both rules open the
clamps.

Scan test depends on two rules, which the interface specification gives step
by step (section Scan mode and isolation):

* ``pwr_sw_iso`` is static through a pattern set. It is 1 whenever VDD_SW is
  off, raised before VDD_SW falls and lowered after it is good, as in
  functional use. With both rails on it can be 0 or 1, and 1 tests the
  clamps. Capture relies on this, and ``pwr_sw_iso`` is not timed against the
  capture clock.
* After a pattern set the clamp registers and the synchronizers hold pattern
  data. With VDD_SW off, scan mode is left only while ``rst_n`` is low and
  ``pwr_sw_iso`` is 1, and ``rst_n`` stays low with ``clk`` running until the
  synchronized reset has set the clamp registers. The raw term holds every
  clamp closed meanwhile.

Power states
~~~~~~~~~~~~

The UPF names four power states. The timing mode ``shift`` covers both scan
states, and VDD is on in every state.

.. list-table::
   :header-rows: 1

   * - State
     - VDD_SW
     - ``scan_mode``
     - ``pwr_sw_iso``
     - Clamps
   * - ``func``
     - on
     - 0
     - as the power controller sets it
     - follow the clamp registers
   * - ``func_swoff``
     - off
     - 0
     - 1
     - closed
   * - ``shift``
     - on
     - 1
     - 0 or 1, static through a pattern set
     - open at 0, closed at 1
   * - ``shift_swoff``
     - off
     - 1
     - 1
     - closed

Test
----

The block has full scan with 16 chains, and no chain crosses the region
boundary. Scan flip-flops are swapped in after the floorplan and stitched by
location after the first global placement. ``scan_en`` gets a buffer tree.
Shift runs at 100 MHz, with ``clk`` at 10 ns.

Chains equal within one flip-flop are impossible with chains of their own in
the region. Let the region hold a share p of all F flip-flops and c of the
chains. The longest chain is then F/16 times the larger of 16p/c and
16(1-p)/(16-c). The region gets the chain count that makes this shortest. For
counts c and c+1 the worst share is p = c/15, where both give 16/15, so the
longest chain is at most 6.7% above F/16 (plus one flip-flop) for any region
share. The limit is 10% above F/16, and chains on each side are equal within
one flip-flop.

The chip compacts scan responses, and an unknown in a compacted response
masks errors from other chains (Arai, Fukumoto and Iwasaki on convolutional
compactors over GF(2^q), section Introduction, where embedded RAMs are named
as a main source of unknowns). No SRAM output or clamp may put an unknown into
a scan flip-flop at capture. In scan mode each SRAM wrapper forces its read
data to 0 ahead of any register. The clamps follow ``pwr_sw_iso`` (see Clamps
in scan mode), so no clamp value depends on the clamp registers or the
isolation synchronizer. With VDD_SW off, ``pwr_sw_iso`` is 1 and the clamps
keep the region's floating outputs away from the always-on flip-flops.

The memory BIST runs March C- on all 13 macros in parallel at ``clk``. Ten
operations over the 256 words of the line-store macros take 2,560 cycles, so
a run takes about 2,600 cycles. It is started and read through the registers
(see the interface specification, section Memory BIST).

Floorplan
---------

The outline is a rectangle 1.5 times as wide as it is tall, at 53% utilization
counting cells and macros. The macro area is::

   4 x 16.72 x 84.0 =  5,617.9 um2   (256x128)
   4 x 16.72 x 42.0 =  2,809.0 um2   (256x64)
   5 x 33.25 x 46.8 =  7,780.5 um2   (64x256)
                      16,207.4 um2

With the plan's first estimate of 7,300 um2 of cells the total is 23,507 um2,
and at 53% the core is 44,354 um2. A height h with width 1.5h gives
h = sqrt(44,354 / 1.5) = 172.0 um, so the core is about 258 x 172 um. The
outline was recomputed from the synthesized area at every floorplan until RTL
freeze. The first full netlist measured 6,707 um2 of cells with scan flops,
which gives a core of 254.3 x 169.6 um at 53.1% (run place-03), and the
outline is now fixed there.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Width (um)
     - Height (um)
     - Area (um2)
   * - core, 628 rows of 4,710 sites
     - 254.34
     - 169.56
     - 43,125.9
   * - die, with 8 rows of margin
     - 260.82
     - 173.88
     - 45,351.4

The floorplan stage still prints the row and site counts that 53% of the
current netlist would give, and takes the fixed ones.

A bank pair stacked with a 256x128 would need 2 x 46.8 + 84.0 = 177.6 um,
more than the core height, so the bank pairs and the line store share one
band across the block.

.. list-table:: Band, west to east
   :header-rows: 1

   * - Zone
     - Width (um)
   * - ports 0 to 3, with the pin channel of group 0's pair
     - about 30
   * - group 0 bank pair
     - 33.25
   * - two facing pairs of 256x128 with their channels
     - 4 x 16.72 + 2 x 14 = 94.88
   * - gap to the fence
     - 14
   * - group 1 bank pair (region)
     - 33.25
   * - ports 4 to 7 (region)
     - about 30
   * - east strip on VDD
     - 14
   * - total, of 258
     - about 249

* West: ports 0 to 3 along the west edge, and group 0's bank pair stacked at
  mid-height with its pins facing the port logic.
* East: a strip at least 14 um wide along the east edge stays on VDD for the
  clamps and the port buffers of engines 4 to 7. West of it the region holds
  ports 4 to 7 and group 1's pair, mirrored so that its pins face the ports.
* Center: the four 256x128 in two facing pairs along the north edge, with the
  line-store control in the channels between their pin edges. The four 256x64
  sit south, beside the writeback and the reconstruction pins, with the
  forwarding buffer and the stager between them. The south row has no room
  left for the left store beside the 256x64 once group 0's pair and the
  line store take their widths, so the left store is placed under group 0's
  pair in the south-west corner, and the pair sits about 8.5 um above
  mid-height. The clock root
  and its gate cluster sit near the middle, under the clock pin.

When you place the macros, keep every gap beside one either abutted or at
least 14 um wide, because narrower rows beside a macro get no tap cells. A 64x256 has about 520 signal
pins on its 46.8 um left edge, about every other M4 track, so its pin edge
keeps a channel of about 15 um with a soft placement blockage.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Interfaces
     - Pins
   * - west
     - engines 0 to 3
     - 1,116
   * - east
     - engines 4 to 7
     - 1,116
   * - south
     - reconstruction input
     - 269
   * - north
     - CTU commands, APB, power control, scan, clocks and resets
     - 155

An engine has 79 request and 200 response pins. 1,116 pins on a 172 um edge
are one every 0.154 um, about every third track of M4 (48 nm pitch). Signals
route on M1 to M7, and M8 and M9 carry power only.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, and an M8/M9 mesh under
bumps at 50 um pitch. VDD and VSS bumps cover the whole block, and VDD_SW
bumps are added over the region. The region's fence has its own VDD_SW and
VSS rails and straps up to M7. Over the region the M8/M9 mesh carries VDD,
VSS and VDD_SW, so VDD reaches the east strip across the region. Each bump
feeds the mesh at several points under its pad.

The limit is a static drop of 3% on VDD and on VDD_SW at 1.25 times the power
of the peak workload (all eight ports streaming while writeback and line-store
traffic run at full rate). Static drop is proportional to current, and at a
fixed supply current is proportional to power, so the check is made at the
workload's own power with 3% / 1.25 = 2.4%. At 0.63 V that is 15 mV. The
power comes from the activity of the testbench's workload run, with the SRAMs
at the powers in the memory table (27.5 mW of macros on VDD, 5.0 mW on
VDD_SW). This limit covers the block's own drop from its bumps. The chip's
drop comes on top.

SRAM clock lead
---------------

Each macro's clock pin is tapped ahead of the registers that launch into it,
by at least 45 ps at the fast corner. The lead replaces a hold buffer on each
of the roughly 2,100 data and address inputs of the 13 macros. Hold at a
macro input needs::

   lead + clock-to-output + wire  >=  50 ps hold + 8 ps uncertainty + OCV loss

where the OCV loss is 5% of the clock branches that the macro and the
register do not share. With a 45 ps lead the launching register and its wire
must still give 13 ps and the OCV loss. The registers that launch into macros
are RVT, so that no faster threshold shortens their clock-to-output.

The lead is specified at the fast corner because hold is closed there and the
buffer delay that makes the lead shrinks there. A lead of 60 ps set at the
slow corner shrinks to about 21 ps at the fast corner after OCV. At least
45 ps at the fast corner is about 85 ps at the slow one. The same lead
launches read data earlier and adds to the read path's margin, and the
address and write-data paths into the macros give it up.

Release 1.1's own layout takes a lead of 20 ps at the fast corner, as the
1.2 GHz grade does (see SRAM clock lead of the grade). Its tree could not
give the 50 ps of release 1.0 to both banks of group 0, whose root gate
reached the clock root for the first. With 20 ps the data paths, whose
fastest takes about 70 ps from its clock edge, cover the rest of the macros'
input hold, and hold repair pads any input that falls short.

The trims are set before any repair, against launching registers whose
paths the repairs then change. In releases 1.1 and 2.0 the routed repair
takes a macro's trim buffers back one at a time while that raises the worse
of its input and output setup slacks at the slow corner and its inputs keep
the routed hold margin at the fast corner (``macro_trim_balance``). A
line-store bank trimmed to its late writeback registers otherwise leaves its
read into a context bank short.

Timing budgets
--------------

Timing is closed in all three modes at SS, 0.63 V, 100 C with 5% OCV, and hold
also at the fast corner. Every port except the clocks, resets, ``pwr_sw_iso``
and the scan ports is registered at the block boundary, so each port budget
is met by one register and its port buffer. The inside share is the period
less the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Note
   * - period
     - 909 ps
     - 882 ps after the setup uncertainty
   * - uncertainty
     - 27 ps setup, 8 ps hold
     -
   * - OCV
     - 5%
     -
   * - engine ports
     - 364 ps outside, 518 ps inside
     - 40% of the period
   * - CTU commands
     - 409 ps outside, 473 ps inside
     - 45%
   * - reconstruction input
     - 455 ps outside, 427 ps inside
     - 50%
   * - APB, against ``pclk``
     - 4 ns outside, 5.97 ns inside
     - 40% of 10 ns
   * - other ports, and every port in ``shift`` except ``pwr_sw_iso``
     - 40% of the clock period outside
     - same share as the engine ports
   * - ``rst_n``, ``pwr_sw_iso``, ``presetn``
     - one ``clk`` period from the port, no hold check
     - asynchronous, ``pwr_sw_iso`` in ``shift`` too
   * - SRAM read to port register
     - about 450 ps of 882 ps
     - see below

``pwr_sw_iso`` reaches the clamps combinationally in scan mode, so ``shift``
bounds it as the functional modes do. Capture is not timed against it,
because it is static through a pattern set.

The read path of a fetch is budgeted as 240 ps of
derated read, about 90 ps of bank select and substitution, 60 ps of wire and
25 ps of setup. That is 415 ps before OCV, and the plan carries about 450 ps
with OCV against 882 ps.

Hold
----

Hold is closed at the fast corner with the 8 ps uncertainty and the 5%
derates. Two kinds of path are short by construction and are given their
delay by design rather than by repair.

Each data input counts from the mean clock arrival with no minimum delay
outside. The reference register's clock is derated early and the intake
register's late, with no reconvergence credit between them, which costs about
23 ps at the fast corner, so an intake register at the mean needs about 40 ps
of input path. Each data input with at most eight loads and at least 150 ps
of setup to spare at SS gets an HB2xp67 delay cell as its port buffer, and
the hold repair pads only the rest.

The scan chains are stitched by location, then stitched again after the
clock tree with the same flip-flops in each chain, leaves latest first in
bands of 3 ps, so that no hop runs to a leaf clocked more than 3 ps later than
its own.
Clock-to-QN of an SDFH flip-flop is 34 to 44 ps at the fast corner, and a hop
between two leaves keeps 4 to 10 ps after the derates.

Hold repair pads only the ends that miss its margin. The margins are 5 ps
after the tree, 3 ps on the global routes and 4 ps for scan shift there. The
routed repair times func, func_swoff and shift at both corners on the
extracted wires, and repairs setup below 3.0 ps, slew 3.2% and load 4.6%
under their limits, and hold below 11.9 ps: the largest amount by which the
flow read an end's hold better than the sign-off timing (5.9 ps), and 6 ps
that the block leaves for flat timing at the chip level. How the margins
follow from the measured difference between the flow's timing and the
sign-off timing is recorded with the runs.

Block size
----------

The plan's 48,000 instances counted the synthesized logic with a share for
the tree and repairs. Synthesis of release 1.0 gave 43,298 cells, and of
release 1.1 gives 43,293 by its own count. Release 1.1's layout has 53,900
placed standard cells, taps and fillers aside, and the 13 macros, counted by
kind from their names with ``scripts/cell_kinds.py`` on its final DEF:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - from synthesis, and cells that repair added under netlist names
     - 43,316
   * - repair buffers for slew, load and setup
     - 4,834
   * - hold cells
     - 1,670
   * - output port buffers
     - 1,653
   * - clock tree, SRAM clock buffers and gate delay buffers
     - 1,095
   * - input port buffers (877 of them delay cells)
     - 902
   * - scan enable tree and scan output buffers
     - 430

The block is therefore 12% over the plan's count in placed cells and 10%
under it in synthesized cells. The hold cells include 211 that the routed
repair adds to its margin of 11.9 ps, which leaves 6 ps for flat timing at
the chip level.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The self-checking top-level testbench is written from the specification alone,
by someone other than the RTL's author, and checks the block against the
model. It has twelve runs, under 40 s in total.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it drives and checks
   * - workload
     - all eight ports streaming with writeback at full rate, rows of more
       than six CTUs checked word by word, throughput of each group, activity
       for power
   * - latency
     - request to data and writeback to waiting port without contention, and
       fetches of every word in the cycle after the CTU handshake
   * - late
     - late words with fetches and candidates at every offset around the
       decode and broadcast cycles
   * - reconcile
     - candidates before, in the same cycle as and after their final, commit
       and squash order per engine
   * - region
     - isolation raised and lowered in mid-traffic and mid-CTU, group 0
       throughput while isolated, then scan mode with ``pwr_sw_iso`` at 0
       and at 1, left with VDD_SW off by the test protocol, with every
       clamped output checked throughout
   * - edges
     - picture widths of 64, 128, 192, 256 and 3840 samples, top rows and
       rows below the picture
   * - resets
     - each reset alone in mid-traffic and mid-build, an access in the first
       cycle after it, the core reset with the region isolated
   * - apb
     - every register, slave errors, accesses during either reset
   * - bist
     - a run on all 13 macros, a start refused in mid-CTU, a start with the
       region isolated
   * - misuse
     - double release, fetches of an unloaded or released phase, candidates
       that no writeback answers
   * - stress
     - seeded collisions with random back-pressure and delayed CTU commands,
       with an assertion that the port data register is never loaded twice on
       one edge
   * - idle
     - ``STATUS`` read back to back through six pictures of one CTU and the
       idle cycles after each, then the idle block with both rails on,
       activity for idle power

Every run also checks both idle outputs against the model, which predicts
them from the interface specification, sections Switched region and
Registers. The block is busy from the handshake of a CTU command until the
handshake of its last writeback beat, and while a port holds a request or a
response. The region is busy while ports 4 to 7 hold one, and may be busy
while a build can still write group 1. An output must follow a change within
3 cycles when the block becomes busy and within 8 cycles when it becomes
idle, and is not judged in between. ``pwr_sw_idle`` is checked in every
cycle. The core samples the idle bit of ``STATUS`` in one cycle of a read
that the testbench can't see, so each read is checked against every cycle
that it spans (about 45) and is judged only where the model gives one answer
for all of them.

A second bench, ``bist_fault_tb``, is built around the testbench to see what
the ports don't show. The sign-off command runs it in its coverage and
mutant checks. A watch bound into every SRAM model checks each BIST run
against March C- over the macro's own words (256 or 64). It checks the
address of each access, upwards from word 0 or downwards from the last
word, the solid write data, and the write enable. An assertion requires the
write enable to be low in every read of the march, and the write enable
must be high in every write. A macro of the switched region that is
isolated at the start must see no access. The same watch holds a stuck cell
at the read port of the macro that the run names.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Run
     - What it drives and checks
   * - bist_fault
     - a stuck cell in each of the 13 macros in turn, each failing that
       macro alone in ``BIST_FAIL`` and ``BIST_PASS``, a stuck cell in
       group 1 with the region isolated, which is not tested, and a run with
       every cell free, followed by a picture
   * - bist
     - the testbench's bist run, with every macro watched

Release 2.0 adds a third bench, ``queue_order_tb``, because the testbench
is locked for the grade. In the latency run it holds each port's
``rsp_ready`` low for 16 cycles once the port's first answer is taken, so
that the output queue holds two fetches with different ids and a third
request waits. It then checks that the next two answers carry the queued
ids in order, and the second the model's kind and data. A port whose queue
drops the second entry's id as it shifts (a mutant of ``engine[3]``'s port
that the testbench lets pass) fails it. The sign-off command counts an extra
bench in its coverage and mutant checks, but not at a release.

Releases 1.1 and 2.0 add a bench at the ports for each mend of the function.
``start_count_tb`` drives BIST starts against transfers at the edge that
takes them and across ``rst_n``, responses of the region at isolation, and a
clear written with a start. ``late_word_tb`` sweeps parked fetches and
candidates around the beat that follows bottom-row group 15, with releases
before, at and after the word's handshake. It also checks ``wb_ready`` across
a CTU's beats, also where group 15 waits behind the stager's slot check, and
prints the longest forward latency that it measured.
``make eco1-mend-bench`` runs each bench on the RTL before its mend, where
every run of a fault must fail, and after it, where every run must pass.

The runs print the figures that the sign-off limits hold: the throughput of
each group in the workload run, that of group 0 in the region run, and the
longest latency of the fetch and late-word paths over every run. Their goals
are given in sections Pipelines and latency and Credits and throughput.

The project's own scripts cover what the sign-off command does not measure.
``make signoff`` runs them on the final netlist and layout of each release,
after every stage of the flow and before the sign-off command. Release 1.0
opens every clamp in scan mode, so ``region-scan``, ``clamp-hazard`` and the
capture proof with ``pwr_sw_iso`` held at 1 apply to releases 1.1 and 2.0,
which ``make eco1-checks`` and ``make g1200-checks`` run in their copies of
the tree.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Target
     - What it checks
   * - ``scan-shift``
     - patterns shifted through all 16 chains come out unchanged
   * - ``xcheck``
     - from an all-unknown start, no control output is unknown after reset,
       and with ``clk`` stopped for the first 20 ns, ``rst_n`` low,
       ``pwr_sw_iso`` high and the region unknown, the outputs of engines 4
       to 7 are 0 before any clock edge
   * - ``netlist-bench``
     - the twelve testbench runs, four-state and without cell delays, BIST
       on all 13 macros included (``BIST_PASS`` of 0x1FFF, and 0x13FF with
       the region isolated)
   * - ``region-x``
     - the region run with every net that a VDD_SW cell drives forced
       unknown from 6 cycles after ``pwr_sw_iso`` rises until it falls:
       every clamped output stays 0 and group 0 keeps its throughput
   * - ``capture-x``
     - with every SRAM output unknown and ``scan_mode`` high, 32 random
       patterns are loaded through all chains and captured once, and no scan
       flip-flop, clamp output or unloaded bit is unknown, with
       ``pwr_sw_iso`` low and with it high during reset
   * - ``capture-proof``
     - with ``scan_mode`` held at 1 and ``scan_en`` at 0, the timer finds no
       path, unconstrained ones included, from any SRAM output pin or clamp
       enable to the D or SI input of a scan flip-flop or the enable of a
       clock gate. It runs with ``pwr_sw_iso`` held at 0, where every clamp
       enable is the constant 1, and held at 1, where every clamp enable is
       the constant 0 and no path runs from any VDD_SW cell to such an input
       outside the region
   * - ``region-scan``
     - with every net that a VDD_SW cell drives forced unknown, ``scan_mode``
       1 and ``pwr_sw_iso`` 1, every always-on chain is shifted and captured,
       no always-on scan flip-flop is unknown and ``scan_out[15:11]`` are 0.
       The block then leaves scan mode by the test protocol, with every
       clamped output at 0 throughout. The check must fail on the release
       1.0 netlist
   * - ``clamp-hazard``
     - ternary simulation in the timer: with the clamp registers held
       closed and ``pwr_sw_iso`` at 1, or held open and ``pwr_sw_iso`` at 0,
       and ``scan_mode`` and every other input unknown, every clamp enable is
       constant at its closing or opening value. The closing and opening
       values are read from the netlist first, and ``scan_mode`` must reach
       every enable while the two sources disagree
   * - ``idle-power``
     - standard-cell power of the idle run against the workload run at SS,
       from each run's activity on the netlist with extracted parasitics, at
       most 15%
   * - ``layout-figures``
     - the SLVT share of standard-cell instances (at most 28%) and the
       utilization against the 53% starting target

Each was seen to fail on a bad copy of its input: a bypassed clamp
(``region-x``, ``xcheck``), a bank's scan-mode gating tied open
(``capture-x``), one always-on hold cell moved to VDD_SW in a copy of the
power netlist (``capture-proof``), the root clock gates tied open
(``idle-power``, 49%), half of the RVT cells swapped to SLVT
(``layout-figures``, 39.8%) and the clamp control's consensus term tied off
(``clamp-hazard``). Skew and
insertion delay at the port registers are measured by the sign-off command's
``clocks`` check, so the project has no script of its own for them. The block
is flat, so flat timing across a hierarchy does not apply.

``region-x``, ``region-scan`` and ``capture-proof`` take the VDD_SW cells
from the power netlist of the same layout (``final_pg.v``), not from
instance names: the repair and
clock tree steps put buffers, hold cells, scan-enable and clock tree leaves
inside the fence whose names do not say so. Each check fails when an
instance of the netlist is missing from the power netlist, when a supply pin
is on neither VDD nor VDD_SW, or when an instance named after the region is
on VDD.

``capture-x`` uses random patterns and is no proof. The same bypass at the
left store, whose read data reaches only 97 flip-flops through rarely
enabled loads, was not caught with four patterns per pass, and was caught in
3 of 64 captures with 32, which the check now loads in each pass. The rule
is therefore proved by ``capture-proof``, and ``capture-x`` stays as a
second check in simulation. For the clamps, the unknown would come through
the enable. Outside scan mode it carries the isolation state from the clamp
registers and, while ``rst_n`` is low, from ``pwr_sw_iso``. In scan mode it
follows ``pwr_sw_iso`` alone, so the proof holds that input at each value in
turn and shows every clamp enable to be constant, and no clamp output
depends on the clamp registers or the isolation synchronizer. With
``pwr_sw_iso`` at 1 the proof stands for VDD_SW off as well, because it also
shows that nothing driven in the region reaches an always-on capture input.

Synthesis merges the wrappers' scan-mode gating into read-mux cells outside
the wrappers, so neither check looks for the gating by the wrappers' instance
names. In those AO and OA cells the held ``scan_mode`` clears one product
term, and the timer's constant propagation cuts no arc there, because the
cell's output is not constant. The proof therefore evaluates the Liberty
function of each cell that the read data reaches, with the constants on its
other pins and a net's buffered or inverted copies taken as one signal, and
disables only the arcs whose input the output is shown to ignore. It fails
when it can't decide, which includes a loop broken by the timer, a cell
without a timing view or arc, a missing source or endpoint, and an arc
disabled for any other reason. To see it fail, run it with
``CAPTURE_PROOF_DAMAGE=u_leftstore.u_column``, which proves a copy of the
netlist with every input that gates the left store's read data in scan mode
tied to its functional value.

.. list-table:: ``capture-proof`` on the final netlist of run route-03
   :header-rows: 1

   * - Netlist
     - Endpoints reached with ``scan_mode`` free
     - Reached by the constants alone
     - Reached after the cell functions
     - Time
   * - final
     - 1,845
     - 11 (BIST fail flags)
     - 0, with 2,359 arcs disabled
     - 22 s
   * - left store's gating tied open (567 inputs on 449 cells)
     - 1,845
     - 107
     - 97, all from the left store
     - 39 s

The sources are the 2,048 read data pins of the 13 macros and the enables of
the 1,127 clamp cells. The endpoints are the D and SI pins of the 9,637 scan
flip-flops and the enables of the 510 clock gates.

On the final netlist of route 13, the release layout, in the ``make
signoff`` of sign-off 05, the proof gives the same counts for the final
netlist (1,845, 11 and 0, with 2,359 arcs cut) in 14 s.

Results
~~~~~~~

In the whole sign-off run on the release layout (sign-off 05, route 13,
commit 59d2c6b), the sign-off command's function checks give the rows below.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench
     - 12 of 12 runs pass, 3.7 s of simulation (the stuck-cell bench's two
       runs pass in 1.5 s more)
   * - coverage
     - 100% of lines (610 of 610) and 99.7% of branches (294 of 295) with
       the stuck-cell bench, 99.0% and 98.6% by the testbench alone
   * - mutants
     - 29 of 30 caught over all modules, 20 of 20 in control logic (27 of 30
       by the testbench alone)
   * - gatesim
     - 24 of 24: the twelve runs on the synthesized and on the final
       netlist, from three random starts and from all ones

The stuck-cell runs reach the BIST compare-failure paths of the three SRAM
wrappers. The one branch not reached is the last ``else`` of the BIST
controller's sequencer, which acts only on a clock edge at which the BIST is
neither starting, running nor in reset. The controller's clock gate passes an
edge only for one of those, or for ``scan_en``, so no functional run can
reach it.

The BIST write enable stuck at 1 in a line-store wrapper's port mux is caught
by the watch's assertion in the bist run of the stuck-cell bench. The watch
also catches an address bit of a line-store macro inverted at its pins, which
the sign-off command had set aside before as invisible at the ports, so that
mutant now stays in the draw. One mutant survives and is listed as a miss of
the testbench:

* ``~writeback_busy`` stuck at 1 in the block's idle term. The writeback
  holds a beat only while the CTU of that beat waits for its writeback, and
  the CTU control's own idle term holds the block busy until the last beat
  of every accepted CTU has been taken. The idle term is therefore the same
  with and without the mutant in every cycle of every run, including the
  cycles right after the last writeback beat. Only a beat that arrives with
  no CTU in flight would show it, which the interface specification (section
  Writeback) does not allow, so no test can see it.

The BIST element register's reset value, a survivor of an earlier draw, is
proved equivalent by the sign-off command.

The layout's results (timing in every mode and corner, power, IR drop,
DRC, LVS and the project's own checks on the final netlist) are given in the
record of routes 04 to 10 and in the README.

Protocol models
~~~~~~~~~~~~~~~

The ownership, forwarding and ordering rules of this page are checked by two
Murphi models, run with ``make model`` outside CI. The models were written
before the RTL of the ports, the context groups, the forwarding buffer and
the scoreboard. Their runs ended while that RTL was being written, and the
RTL took their findings before it was first simulated. Each model is compiled
with rumur and checked exhaustively on 4 threads. The target fails when a
model reports an error, does not finish, or runs past 300 s.

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
     - Size
   * - ``nbu_messages``
     - CTU builds, fetches, candidates, releases, right-column beats, late
       words, isolation of the region, bank free and rebuild. A request
       that the block's state does not expect is an error.
     - Two engines (one in each group), four CTUs of one row, two left
       words, two left-store slots, two requests per CTU on engine 0 and one
       on engine 1, queue depth 1, two open candidates, one isolation.
   * - ``nbu_pipeline``
     - One clock edge per step: left store, stager, pending vector, wait
       register, forwarding entry, port data register source, loaded flag,
       release bits, scoreboard and credits, with the stalls and bypasses of
       Ordering and collisions.
     - One group with two ports, three CTUs, two left words, queue depth 2,
       one open candidate per port, a forwarding buffer of one entry, CTU
       commands arriving in any cycle.

Both models check that every fetch returns the final word of the CTU it asked
for, that no engine is served a bank it released or is not in the mask of,
that every request is answered exactly once, that open candidates are
answered in opening order, and that every picture can finish, so no fetch
stays parked. The pipeline model also checks that the port data register
never takes two words on one edge, that credits always cover the words bound
for the queue, and the 4-edge latencies.

.. list-table:: Results
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``nbu_messages``
     - 12,419,873
     - 60 s
     - no error
   * - ``nbu_pipeline``
     - 749,283
     - 30 s
     - no error

The models leave out the above rows, bottom-row beats, the line store and
its above-left save, APB, BIST and resets. The pipeline model has no
``rsp_ready`` back-pressure and does not model group 1 or isolation. Both
models use exact CTU numbers, so the tag width below is derived, not checked.

Findings
^^^^^^^^

Each finding has a test in the top-level testbench.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome before the fix
     - Rule
   * - An engine releases a CTU before its bank has loaded.
     - The release is ignored, the bank is never freed, and builds stop.
     - The first request of an engine for a CTU is a fetch or a candidate,
       and the release follows it.
   * - A verdict and a fetch that parks are committed in one cycle.
     - Both take the last credit, and the output queue overflows.
     - Credits count every commitment of the cycle, the verdict first.
   * - A verdict is committed in the decode cycle of a late word while the
       same port's fetch parks.
     - The verdict and the forwarded word load the port data register on
       one edge.
     - In a decode cycle, a port with a parked fetch or a fetch in its
       intake register takes no verdict.

Removing any of these rules also gives a counterexample: the left-store tag
check, the owner check on late words, the release waiting behind a parked
fetch, the intake hold in the broadcast cycle, the decode-cycle grant rule
and the slot lock. The late write going before the stager's bank write was
not shown necessary at this size, and is kept.

Decisions
^^^^^^^^^

* The forwarding entry writes the bank and clears the pending bit at edge 2
  after the ``wb`` handshake. No read of that bank is granted in the cycle
  before that edge.
* A verdict committed in a cycle loads the port data register at the next
  edge. A port whose verdict is committed gets no read grant in that cycle.
* Any decoded right-column beat counts as a decode cycle, whether or not a
  bank word is pending for it.
* The left-store slot of the k-th accepted command is k mod 4 and its tag is
  k mod 8. The start of a build clears the valid bits of the slot that the
  CTU's own writeback will fill.
* ``ctu_ready`` is low while four accepted CTUs wait for their writeback.
  Without this bound the writeback can trail the builds without limit and no
  tag width is safe. With it, the slot read for CTU k holds CTU k-1 or CTU
  k-5, which the 3-bit tag separates.
* Engines 4 to 7 work on exactly the CTUs whose commands are accepted after
  their ``req_ready`` has risen. ``pwr_sw_iso`` is lowered only while
  ``ctu_ready`` is high, and no command is presented until then, so no
  command that is held across the end of isolation can take them into its
  mask (see the interface specification, section Releases).
* The deadlock result assumes that the writeback of a CTU starts after every
  engine of its mask has released it.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is the block for the chip's 1.2 GHz grade, named ``g1200``. It
has the function of release 1.1 on a new layout in the same slot, with
``clk`` at 833 ps. It is not an ECO. It gets its own synthesis, floorplan,
placement, clock tree and route, and the tree still builds release 1.0 as
it was released. The grade was planned on release 1.1's first layout, ECO 1
on the routed layout of release 1.0 (sign-off 07), and the figures of
release 1.1 in this section are that layout's. At 4Kp60 the faster clock gives about 9,800
cycles per CTU (1.2 GHz over 60 x 34 CTUs and 60 pictures per second gives
9,804) against 8,987 at 1.1 GHz, which leaves about 9% more cycles for
candidate re-fetches.

``make g1200-tree`` copies the tree to ``build/g1200/src`` and applies release
1.1's patches (ECO 1's, then ECO 2's) and then the grade's own, in that order.
You run the grade's stages with ``make g1200-synth``, ``g1200-place``,
``g1200-route`` and the others, or with ``make g1200`` up to the GDS. Each
runs in the copy and writes its results under ``build/g1200``. The grade's
patches sit under ``grades/g1200/`` and set the period in the design file and
the period and port budgets in the constraints. The sign-off configuration of
the grade, ``signoff/nbu_g1200.toml``, includes the locked limits in
``signoff/nbu_g1200.limits.toml``.

These stay as they are in release 1.1:

* Function, ports, modes, ``QUEUE_DEPTH`` 2, the 4-cycle latencies of the
  fetch and late-word paths and the throughput goals (see Pipelines and
  latency and Credits and throughput). The RTL is that of release 1.1, built
  as the copy with release 1.1's patches applied.
* The outline of 260.82 x 173.88 um and the pin shapes and pin order of
  release 1.0, so that the grade fits the chip's slot and abstract. The
  grade's sign-off compares them with the final layout of release 1.0.
* The power region and its fence, the bumps, the scan chain rules, the clamp
  control (see Clamps in scan mode) and the capture rule (see Test).

The testbench of release 1.1, with its reference model and ECO 1's test
patch, is locked for the grade, so that no test is weakened to fit a faster
layout. If closure needs an RTL change, make it a patch under
``grades/g1200/`` that applies after ECO 1's patches, and take its reason
from the timing report. The locked testbench, the equivalence of the netlist
with the patched RTL, the mutants and the coverage then cover the change.

Clocks and margins
~~~~~~~~~~~~~~~~~~

Only the core clock changes from release 1.1, whose period is 909 ps. Timing
is closed in all three modes at SS, 0.63 V, 100 C, and hold also at the fast
corner (see Timing budgets and Hold).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - ``g1200``
   * - ``clk`` period
     - 833 ps (1.2 GHz), 806 ps after the setup uncertainty
   * - ``pclk`` period
     - 10 ns, asynchronous
   * - scan shift
     - 100 MHz, with ``clk`` at 10 ns
   * - uncertainty
     - 27 ps setup, 8 ps hold
   * - OCV
     - 5%
   * - SRAM derate
     - 10%
   * - hold
     - at FF, with 6 ps left for flat timing at the chip level
   * - routed setup margin
     - 6 ps, against 3 ps for the block at 909 ps

The routed repair of the grade keeps 6 ps of setup in hand. Its input paths
end 2 to 3.5 ps under the margin after the leakage recovery and the hold
repair, and the sign-off timing reads an input path up to 3.1 ps worse than
the flow, because it counts the port budget from a register of its own
choice.

The repairs after the clock tree raise some root gates and give their
registers the time back through delay buffers, which leave a few port
registers of the region's group more than 41.65 ps after the port
registers' mean arrival at SS. The grade's last fixes
(``grades/g1200/last_fixes.tcl``) take the first delay buffer after such a
register's gate out, and the hold repair pads what the earlier clock takes.

Port budgets
~~~~~~~~~~~~

Each outside budget takes the share of the period that the budget of
release 1.1 takes of 909 ps, rounded up at the first decimal of a percent.
No share of the grade is therefore smaller than in release 1.1. The
constraints compute each budget as its share times the period (0.401 x
833 ps for the engine ports), not as a figure in ps rounded once more, so
that no budget is kinder than its share. The inside share is the period less
the outside budget and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 24 14 24 16 22

   * - Ports
     - Release 1.1, outside
     - Share at 909 ps
     - ``g1200``, outside
     - ``g1200``, inside
   * - engine ports
     - 364 ps
     - 40.04%, so 40.1%
     - 334.0 ps
     - 472 ps
   * - CTU commands
     - 409 ps
     - 44.99%, so 45.0%
     - 374.9 ps
     - 431 ps
   * - reconstruction input
     - 455 ps
     - 50.06%, so 50.1%
     - 417.3 ps
     - 389 ps
   * - APB, against ``pclk``
     - 4 ns
     - 40% of 10 ns
     - 4 ns
     - 5.97 ns
   * - other ports, and every port in ``shift`` except ``pwr_sw_iso``
     - 40%
     - 40%
     - 333.2 ps, and 4 ns in ``shift``
     -
   * - ``rst_n``, ``pwr_sw_iso``, ``presetn``
     - one ``clk`` period from the port, no hold check
     -
     - one ``clk`` period from the port, no hold check (``pwr_sw_iso`` in
       ``shift`` too)
     - see below

Reset and isolation paths to the clamps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``pwr_sw_iso`` reach the engine 4 to 7 outputs without a
register, through the raw term of the clamp control and the clamp gates (see
Switched region). Their bound is one core period from the port, and the
output budget of the engine ports comes off it. The path inside the block
therefore has::

   909 - 364 = 545 ps   (release 1.1, met by 7.3 ps)
   833 - 334 = 499 ps   (g1200)

With the wiring of release 1.1 the grade would miss this bound by about
39 ps. No register can be added to the term, because the clamps must close
before any clock runs, and the pins are fixed by the slot. Where the layout
misses the bound, the cure is physical. The raw term gets a buffer tree of
its own, of LVT or SLVT cells, and the clamp gates of each engine's outputs
are placed in the east strip close to their pins. The bound stays one
period. A longer one would need a
protocol of the power controller that allows it, given with its reason in
this specification and in the integration notes.

SRAM power for IR
~~~~~~~~~~~~~~~~~

The dynamic power of the macros scales with the clock, so the power of each
macro for the IR run is its figure in the memory table times 1200/1100,
rounded up.

.. list-table::
   :header-rows: 1

   * - Macro
     - Release 1.1 (mW each)
     - ``g1200`` (mW each)
   * - ``fakeram_256x128``
     - 3.0
     - 3.28
   * - ``fakeram_256x64``
     - 2.0
     - 2.19
   * - ``fakeram7_64x256``
     - 2.5
     - 2.73

VDD carries the eight line-store macros, the bank pair of group 0 and the
left store, and VDD_SW carries the bank pair of group 1. The macros
therefore count 30.07 mW on VDD and 5.46 mW on VDD_SW, against 27.5 and
5.0 mW. The workload's power rises about 9% with the clock, and the IR limit
stays a static drop of 2.4% at the workload's power (see Power grid and IR
drop).

SRAM paths
~~~~~~~~~~

The read path of a fetch keeps its budget of 240 ps of derated read, about
90 ps of bank select and substitution, 60 ps of wire and 25 ps of setup.
That is 415 ps before OCV, now against 806 ps. The macro clock lead launches
the read data earlier and helps this path.

The paths from a register to the address, enable and write-data pins of a
macro give the lead up (see SRAM clock lead). Their budget is the period
less the setup uncertainty, the macro's 50 ps setup with its 10% derate, and
the lead::

   909 - 27 - 55 - lead = 677 to 728 ps   (release 1.1)
   833 - 27 - 55 - lead = 601 to 652 ps   (g1200)

The lead was measured at 98.6 to 149.8 ps at SS in release 1.0, not the
85 ps that its 45 ps at the fast corner was planned to give. The worst path
of this kind in release 1.1, from ``u_ctu_ctrl.loaded_q[1]`` to an SRAM
address pin, has +16.4 ps at 909 ps, and about -60 ps with 76 ps less
period.

Closure
~~~~~~~

Use the levers in this order, which costs least first:

#. Synthesis to 833 ps, so that the structure of the netlist (adder and
   compare trees, mux depth) is built for the period.
#. Placement driven by timing, with the macro bands of the floorplan kept
   unless a report shows a path that spans them.
#. LVT where RVT fails, and SLVT last (see Threshold voltages and leakage).
#. Useful skew at the macro clock pins, as in release 1.0, with the lead
   set to what the macros' hold needs (see SRAM clock lead of the grade).

Two path classes need more than sizing and are expected to fail at the first
placement (see the design review):

* The macro input paths. The lead that meets the macros' 50 ps input hold at
  FF costs 99 to 150 ps of setup at SS on every address, enable and
  write-data path. All four fetch cycles are used, so no stage can be added
  without breaking the 4-cycle latency. Two cures keep four cycles. The
  loaded and pending checks are state, so they can be evaluated a cycle
  ahead into a registered issue-ready vector per port, which leaves cycle 1
  to arbitrate and drive the address. The lead can also be set per macro to
  what the hold of that macro needs at FF, with hold cells on the few inputs
  that then need them.
* The raw term of the clamp enable, which gets a buffer tree of its own and
  clamp gates close to the pins (see Reset and isolation paths to the
  clamps).

Threshold voltages and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Leakage, not the SLVT count, limits the Vt mix. At SS and 100 C an SLVT cell
leaks about 44 times its RVT twin (an AO21x1 leaks 35.1 against 0.80 nW),
and an LVT cell about 7 times. A layout of release 1.1 without SLVT cells
measured an idle power of 12.9% of full load (1.88 against 14.56 mW). Idle
and full-load dynamic power both scale with the clock, to 2.05 and 15.88 mW
at 1.2 GHz, so the share stays near 12.9%. The leakage L that LVT and SLVT cells add comes
on top of both, and the 15% limit gives::

   (2.05 + L) / (15.88 + L) <= 0.15   for L up to about 0.39 mW

The grade therefore keeps a leakage budget of about 0.35 mW at SS for the
leakage that LVT and SLVT cells add over their RVT twins. It uses LVT where
RVT fails and SLVT last, and the idle share is measured after each repair
that adds SLVT. The routed repair of the grade then gives the slack beyond
its margin back as leakage (``grades/g1200/vt_policy.tcl``). It swaps cells
to slower flavours and sizes them down wherever every path through them
keeps 3 ps beyond the grade's routed setup margin of 6 ps, and 3 ps more on
each retry after it takes its pass back, with SLVT barred, and the cells
that it changes are legalized and routed again in the same stage.
``make g1200-leakage`` measures the leakage of each flavour on the final
layout, and what LVT and SLVT add over their RVT twins.

The SLVT share must also stay at most 28% of the standard-cell instances,
but the leakage budget binds first. At the 34.3 nW that an AO21x1 adds, the
budget holds about 10,200 SLVT cells. 28% of the 54,306 placed cells of
release 1.1 would be about 15,200, which would add about 0.52 mW.

Spare gates
~~~~~~~~~~~

The layout of the grade is the base of any later metal-only fix, so it
carries spare gates, about 1% of the cell area. They come in groups of a
NAND2, a NOR2, an inverter, an AO21, an OA21 and a buffer, with a tie cell
that holds their inputs. The groups are placed after global placement and
spread with the logic density, so that more sit where the logic is dense,
and they are kept through repair. They are placed on both power domains,
because a spare in the switched region can only serve logic of the region.
Their names are ``u_region.spare_*`` inside the region and ``spare_*``
outside it, so that a later fix finds them by query, and
``build/g1200/pnr/spares.txt`` lists them. They are counted apart from the
instance count.

The groups hold no flip-flop. A spare flip-flop on no chain fails the scan
shift and capture checks, and one without a scan input fails the capture
proof. A fix that needs a new register is therefore a new layout.

SRAM clock lead of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 hangs each macro on the register tree with a lead of at least
50 ps at FF, so that the macros' 50 ps input hold is met without hold cells
on a register that drives a pin directly. No input path of the grade is that
short. With leads of 50 to 70 ps, its first trees left 62 to 116 ps of hold
at the macros' inputs at FF, so the fastest input path takes about 70 ps
from its clock edge. The grade therefore sets the lead target to 20 ps,
which keeps about 30 ps of hold at every macro input before repair, and
trims overshoot in steps of 8 ps. Hold repair pads any input that falls
short of the routed hold margin. The repairs after the tree can shorten a
lead by about 10 ps, so the stage stops only on a lead under 5 ps, a macro
clocked with or after its launching registers.

Pins
~~~~

The floorplan of the grade copies the shape, layer and place of every
signal pin from the floorplan of release 1.0 (``flow/pin_copy.tcl``),
because the pin placer would choose other places for another netlist. The
sign-off configuration compares the pins, their order and the outline with
the final layout of release 1.0.

Size and utilization
~~~~~~~~~~~~~~~~~~~~

The outline is fixed, so the netlist of the grade must fit the core of
release 1.0. The floorplan check measures utilization at the floorplan, as
the synthesized cells with their scan flip-flops, the taps and the macros
over the core, and holds it to 53% within 2 points. Release 1.0 had 53.7%
there, which leaves 1.3 points below the 55% limit. That is about 560 um2 of
the 43,125.9 um2 core, or about 8% over the 6,950 um2 of cells and taps
that release 1.0 had at the floorplan. Growth beyond that is bought back in
synthesis before any change to the floorplan is proposed. The repair
buffers, hold cells, clock tree and spares are added after the floorplan,
so they are not in this figure, and the routed utilization is reported by
``make layout-figures``.

The locked ``cells`` figure is 96,000, twice the planned 48,000 instances,
because synthesis settings alone move the count by half. The synthesized
and logic cell counts of the grade are recorded against the planned 48,000.

Checks
~~~~~~

Every check of release 1.1 runs on the grade, the project's own checks
included (see Verification), and each must fail on its bad copy of the
input, as for release 1.1. The idle share and the SLVT share are measured on
the layout of the grade, and its endpoint slack histograms are compared with
those of release 1.1 at 909 ps and at 833 ps.
