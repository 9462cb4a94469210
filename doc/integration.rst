Lepidolite-NBU integration notes
================================

Lepidolite-NBU (``nbu_top``) is placed once in each encoder core, between the
core's CTU control, its eight mode-decision engines and its reconstruction
stage. It is a flat hard block of 260.82 x 173.88 um (45,351 um2) with 13 SRAM
macros inside, on two supplies: ``VDD`` for most of the block and ``VDD_SW`` for the
switched region that serves engines 4 to 7. The outline is fixed at RTL
freeze. Ports, formats and register behaviour are given in
the interface specification, and sizes and budgets in the specification. This
page tells you how to connect the block in the chip.

Hand-off views
--------------

``make handoff`` builds every view from the routed database into
``build/handoff``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - View
     - Contents
   * - GDS
     - Layout of the block with its standard cells merged. The kit has
       abstract views only for the SRAM macros, so they appear as empty cells
       of the same names, and your merge must supply their layout.
   * - LEF
     - Abstract with the outline, the signal pins on the edges given below,
       and obstructions over the whole block on M1 to M9. The ``VDD``,
       ``VSS`` and ``VDD_SW`` pins are the M9 straps of the mesh, where the
       bumps land.
   * - Liberty
     - Timing model of the block at the slow (SS, 0.63 V, 100 C) and fast
       corners, each written in a session of its own from the functional
       constraints without their driving cell. Its arcs through the SRAMs
       rest on derated typical views and are estimates. The path exceptions
       of the internal clock crossings are not in the model.
   * - Netlist
     - Verilog of the routed block, with the scan chains stitched, without
       taps and fillers, and a second one with every cell and the supplies.
   * - SPEF
     - Parasitics extracted from the routed block. The kit has one set of
       extraction rules, so one file serves both corners.
   * - SDC
     - One file per mode: ``func``, ``func_swoff`` (VDD_SW off, region
       isolated) and ``shift`` (scan shift, ``clk`` at 10 ns), with the
       files that they source. The port budgets count from the mean clock
       arrival through a procedure file of the sign-off command
       (``/opt/signoff/sdc.tcl``), which your timing session needs as well.
   * - UPF
     - The two power domains, the supplies ``VDD``, ``VDD_SW`` and ``VSS``,
       the power states of the three modes, and the isolation strategy of the
       region with its clamps inside the block.

The timing and IR reports of the sign-off run go with the views. The views
have been built from the routed database once and not yet read back by a
chip-level flow.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Interfaces
   * - west
     - engines 0 to 3
   * - east
     - engines 4 to 7, beside the switched region
   * - south
     - reconstruction input
   * - north
     - CTU commands, APB, power control, scan, clocks and resets

Each engine port carries 279 pins, so the west and east edges are dense. Place
the engines so that their buses reach these edges without crossing the block.
The block routes signals on M2 to M7 and its supply mesh on M8 and M9, so no
chip wiring passes over it.

Every port except the clocks, resets, ``pwr_sw_iso`` and the scan ports is
registered at the block boundary. Your logic must meet the outside share of
each port budget (see the specification, section Timing budgets), which the
SDC of each mode sets as input and output delays.

Clocks
------

Connect the core clock to ``clk`` (1.1 GHz) and the APB clock to ``pclk``
(100 MHz). The two are asynchronous, and every crossing between them is
inside the block. In scan shift ``clk`` runs at 100 MHz and ``pclk`` is not
used, because the block gives its ``pclk`` registers ``clk`` while
``scan_mode`` is 1. The clock root is near the middle of the block, under the
clock pin on the north edge. Balance your clock to the insertion delay that
the block's timing report gives for its port registers.

Resets
------

``rst_n`` and ``presetn`` are active low and can be asserted asynchronously,
each alone (see the interface specification, section Resets). Every register
in the block resets synchronously behind a two-flop synchronizer, so keep the
clock of a domain running while its reset is low. While a reset is in effect,
the ports behind it accept nothing.

Power controller and switched region
------------------------------------

``VDD_SW`` comes from the board regulator, and the block holds no power
switch. The power controller drives ``pwr_sw_iso`` (1 isolates the region) and
can read ``pwr_sw_idle``, which is 1 when the region has nothing in flight.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Timing
   * - Stop engines 4 to 7 and wait for ``pwr_sw_idle``
     - Optional. Without it, the requests, responses and open candidates of
       engines 4 to 7 are dropped at isolation.
   * - Raise ``pwr_sw_iso``
     - At least 4 ``clk`` cycles before ``VDD_SW`` begins to fall.
   * - Switch ``VDD_SW`` off, and later on
     - Any time while ``pwr_sw_iso`` is 1.
   * - Lower ``pwr_sw_iso``
     - At least 4 ``clk`` cycles after ``VDD_SW`` is good.
   * - Engines 4 to 7 served again
     - The block takes about 7 cycles to release the region (2 to
       synchronize, 4 in reset, 1 to open the clamps). Fetches are served
       from the next CTU built with engines 4 to 7 in its mask.

The 4-cycle margins are counted in ``clk`` cycles, so ``clk`` must run across
both changes of ``pwr_sw_iso``. While ``rst_n`` is low the raw
``pwr_sw_iso`` closes the clamps directly. At power-on with ``VDD_SW`` off,
hold ``pwr_sw_iso`` at 1 and ``rst_n`` at 0, and start ``clk`` before you
release ``rst_n``, so that the clamp register and the synchronizer are reset
to their isolating state.

The input buffers of ports 4 to 7 sit on ``VDD`` in the block's east strip.
If engines 4 to 7 are off while the region is isolated, their outputs into the
block must still be held at a defined level by the chip's own isolation. The
block ignores them while the region is isolated.

Supplies and bumps
------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Where
   * - ``VDD``
     - bumps at 50 um pitch over the whole block
   * - ``VSS``
     - bumps at 50 um pitch over the whole block, shared by both domains
   * - ``VDD_SW``
     - bumps added over the region, at the east side of the block

The block's M8/M9 mesh sits under the bump grid and carries all three nets
over the region, so that ``VDD`` reaches the east strip. Align the chip's bump
grid with the block's mesh as the LEF shows it.

The block's IR limit is a static drop of 3% on ``VDD`` and on ``VDD_SW`` at
1.25 times the power of its peak workload (2.4% at the workload's own power).
That limit covers only the block's own drop, from its bumps to its cells. The
chip's drop up to the bumps comes on top of it, so the chip's budget must
leave room for both. For your own analysis the SRAMs count 3.0 mW per
256x128, 2.0 mW per 256x64 and 2.5 mW per 64x256. The block's standard-cell
power comes from its IR report, which has not been produced yet.

Engines
-------

Each engine connects to its own port ``engN_*``, and ports 0 to 3 and 4 to 7
are served by separate groups. An engine must send requests for the next CTU
only after releasing the bank of the current one (see the interface
specification, section Releases). A fetch or candidate for a bank that the
engine cannot use yet waits in the port's intake register and blocks the
port, and the reconstruction of the current CTU depends on the engine's
answers. An engine that breaks the rule can stall the core. The block cannot
detect this.

CTU commands and writeback
--------------------------

The block builds CTU commands in the order it accepts them. Every accepted
command must later be written back through the reconstruction input, in the
same order, as 32 beats in any order with ``wb_last`` on the last one (see the
interface specification, sections CTU builds and Writeback). The build of a
command waits until the CTU above and to the right has been written back, so
the reconstruction stage must be able to finish that CTU without waiting for
a later command. The first command after ``rst_n``, and after a BIST run, must
be a picture start (x = 0, y = 0).

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, and
no chain crosses the region boundary. Hold ``scan_mode`` at 1 for the whole
test and drive ``scan_en`` to 1 for shift and 0 for capture. ``scan_mode``
gives the ``pclk`` registers ``clk``, opens the clamps and forces the SRAM
read data to 0, so keep both rails on and ``pwr_sw_iso`` at 0 during scan
test. No SRAM output or clamp delivers an unknown into a scan flip-flop at
capture, so the block's responses need no masking in the chip's compactor.
The netlist names the chains that lie in the region. In functional use
``scan_en`` and ``scan_mode`` must be 0.

Memory BIST
-----------

The BIST tests all 13 macros in parallel and is run through the APB
registers (see the interface specification, sections Registers and Memory
BIST):

#. Wait until ``STATUS`` bit 0 (idle) is 1.
#. Write ``CTRL`` with bit 1 (``BIST_START``) set. A slave error means that
   the block was not idle, and nothing was started.
#. Poll ``STATUS`` until bit 3 (done) is 1, about 2,600 ``clk`` cycles later.
   Every ready of the block is low meanwhile.
#. Read ``BIST_PASS`` and ``BIST_FAIL``. The two region macros (bits 11:10)
   are not tested if the region was isolated at the start.
#. Start the next picture with a picture start, because the BIST overwrites
   the memories.
