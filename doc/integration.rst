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

Release 1.1
-----------

Release 1.1 changes the clamps of the switched region in scan mode, and mends
four faults in functional use. It is a layout of its own in the slot of
release 1.0: the outline, the pin shapes and the pin order are those of
release 1.0, and the placement, clock tree and routing are new. For you this
means:

* In scan mode the clamps follow ``pwr_sw_iso``, where release 1.0 opened
  them. At 0 they pass the region, and at 1 every clamped output is 0 (see
  Power controller and switched region).
* Scan test with ``VDD_SW`` off is now allowed, with ``pwr_sw_iso`` at 1. It
  tests the always-on logic and the clamps, and ``scan_out[15:11]`` read 0.
  The UPF has a power state for it, ``shift_swoff``.
* Your tester must hold ``pwr_sw_iso`` static through every pattern set, and
  must leave scan mode with ``VDD_SW`` off only as described in Scan.
* The paths from ``pwr_sw_iso`` through the clamps to the outputs of
  engines 4 to 7 and ``scan_out[15:11]`` now act in scan mode as well. The
  Liberty views are written in ``func``, so they carry no scan-mode arc. The
  ``shift`` SDC bounds ``pwr_sw_iso`` to one shift period from the port, with
  no hold check, as the functional SDCs bound it to one ``clk`` period, and
  does not time it against the capture clock.
* In the SS view the setup arcs of ``pwr_sw_iso`` and ``rst_n`` against
  ``clk`` start at 462.0 ps and 464.5 ps for a rising input, at the first
  point of each table. Each of the two ports has 1,610 combinational arcs to
  the clamped outputs, as in release 1.0.
* A BIST start is refused when a port takes a transfer at the edge at which
  the core handles the write, and every ready falls at that edge. ``STATUS``
  bit 0 and the refusal read the idle state of the cycle in which the core
  handles the access, so the block reads idle at once after ``rst_n``. The
  counters take a response of ports 4 to 7 also when its handshake falls on
  the edge at which the clamps close. Release 1.0 keeps these three faults:
  it can take a start beside such a transfer and run the build alongside the
  march, a start or ``STATUS`` read in flight across ``rst_n`` reads the
  block as busy, and it misses that response (see the interface
  specification, sections Registers and Memory BIST).
* ``wb_ready`` is low at the edge after the handshake of bottom-row group 15,
  so the beat that follows it is taken one edge later, and its word reaches
  a parked fetch at edge 4 after its own handshake. Release 1.0 keeps this
  fault: it takes that beat at the next edge and forwards its word at
  edge 5, and a candidate released at the edge after the word's handshake is
  squashed instead of answered against the word (see the interface
  specification, sections Fetches and Writeback).
* Every hand-off view is built from release 1.1's own layout, into
  ``build/eco1/handoff`` (see Hand-off views). The LEF keeps the outline and
  pins of release 1.0.

.. list-table:: Release 1.1 layout
   :header-rows: 1

   * - Item
     - Result
   * - Final DEF and GDS (md5)
     - 85e235bd..., 389cb6be...
   * - Worst setup slack at SS, ``func`` and ``func_swoff``, in the flow
     - +24.3 ps and +32.4 ps
   * - Worst hold slack at FF in every mode, in the flow
     - +12.0 ps
   * - SRAM clock lead at the fast corner
     - 20 ps target (50 ps in release 1.0), trims balanced in the routed
       repair
   * - ``capture-proof`` with ``pwr_sw_iso`` held at 0 and at 1,
       ``region-scan``, ``clamp-hazard``
     - pass

The sign-off figures of this layout are in the README, section Release 1.1
against its targets.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0, the grade ``g1200``, is the block for the chip's 1.2 GHz grade.
It has the function of release 1.1 on a new layout, with ``clk`` at 833 ps,
and it drops into the same slot as releases 1.0 and 1.1. The outline stays
260.82 x 173.88 um, and the pin shapes and pin order are those of release
1.0. The sign-off configuration of the grade checks them in its frozen table
against the final DEF of release 1.0. The power region, the bump sites and
the 16 scan chains on their pins are also unchanged, so your floorplan,
supply and test wiring stay as they are. Ports, modes and the protocols of
isolation, scan and BIST are those of release 1.1 (see Release 1.1).

Elsewhere on this page, the clock arrivals, plain delays, hold slacks, IR
drop and cell counts belong to releases 1.0 and 1.1 and do not hold for the
grade, while the read-back table and the scan chain table give the grade's
own. Take the others from its hand-off reports and SDC files, and take the
order of each scan chain from its hand-off netlist.

Clocks and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

Connect ``clk`` at 833 ps (1.2 GHz) and ``pclk`` at 10 ns, asynchronous to
each other as before. Scan shift still runs at 100 MHz. The uncertainty is
27 ps for setup and 8 ps for hold, with 5% OCV, and hold is closed at FF
with 6 ps left for flat timing at the chip level.

Each outside budget is the share of the period that the budget of release
1.1 takes of 909 ps, rounded up, and the SDC gives it as that share times
833 ps. The minimum delay outside is 0 at every port.

.. list-table:: Port budgets outside the block, modes func and func_swoff
   :header-rows: 1

   * - Ports
     - Clock
     - Share
     - Outside budget
   * - engine inputs and outputs
     - ``clk``
     - 40.1%
     - 334.0 ps
   * - ``ctu_valid``, ``ctu_cmd``, ``ctu_ready``
     - ``clk``
     - 45.0%
     - 374.9 ps
   * - reconstruction inputs (``wb_*``), ``wb_ready``
     - ``clk``
     - 50.1%
     - 417.3 ps
   * - APB inputs and outputs
     - ``pclk``
     - 40%
     - 4 ns
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``pwr_sw_idle``,
       ``scan_out``
     - ``clk``
     - 40%
     - 333.2 ps
   * - ``rst_n``, ``pwr_sw_iso``
     - ``clk``
     - 0 from the clock edge at the port
     - bound to 833 ps, no hold check
   * - ``presetn``
     - ``pclk``
     - as ``rst_n``
     - as ``rst_n``

In mode ``shift`` every port except the clocks and ``pwr_sw_iso`` has 4 ns
against ``clk``, and ``pwr_sw_iso`` is bounded to one shift period from the
port, as in release 1.1. The budgets count from the clock arrival at a
reference register (see Constraints). The grade names a register of its own
layout, and each of its SDC files gives that register's arrivals in a
comment above the budgets, so derive any plain delays from those.

``rst_n`` and ``pwr_sw_iso`` reach the outputs of engines 4 to 7 through
the clamp gates without a register. Their bound is one ``clk`` period from
the port, and the engine output budget comes off it, which leaves
833 - 334 = 499 ps inside the block (545 ps at 909 ps). Time these inputs by
the SDC and not by their Liberty arcs, as for release 1.1.

Hand-off views of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make g1200-handoff`` writes the views of the grade into
``build/g1200/handoff`` and reads them back in fresh sessions. They have the
form given in Hand-off views:

* GDS and LEF, with the outline and pins of release 1.0
* Liberty, written at 833 ps
* netlist and SPEF of the routed block
* SDC of each mode (``func``, ``func_swoff`` and ``shift``)
* UPF
* the timing and IR reports of its sign-off run

Metal-only fixes
~~~~~~~~~~~~~~~~

A later metal-only fix draws on the spare gates of the grade. They come in
groups of a NAND2, a NOR2, an inverter, an AO21, an OA21 and a buffer. Each
group has a tie cell that holds the inputs, and the groups are spread over
the core with the logic density. The spares are named
``u_region.spare_*`` inside the switched region and ``spare_*`` outside it,
so ``get_cells *spare_*`` finds them all. ``build/g1200/pnr/spares.txt``
lists them with the places that they had before legalizing, so look them up
by name in the routed database.

The spares are gates only. A fix that needs a new register can't be made in
metal and is a new layout. The spares inside the fence are on ``VDD_SW``, so
use them only for logic of the region, and take a spare outside the fence
for any always-on logic.

Hand-off views
--------------

Release 1.1 is the one to integrate. ``make eco1-handoff`` builds its views
from its final database (``build/eco1/pnr/final.odb``) into
``build/eco1/handoff`` and reads them back there, in release 1.1's copy of the
tree, with its constraints and UPF. ``make handoff`` and ``make
handoff-check`` do the same for release 1.0 from ``build/pnr`` into
``build/handoff`` (see Read-back below). ``make signoff`` builds all three
releases.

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
       corners, each written in a session of its own from the functional SDC
       below without its driving cell. Its setup and hold arcs already hold
       the block's 5% derate. Its clock-to-output arcs hold none, so your
       timer's cell derate applies to them as to any other cell. Its arcs
       through the SRAMs rest on derated typical views and are estimates. The
       path exceptions of the internal clock crossings are not in the model.
   * - Netlist
     - Verilog of the routed block, with the scan chains stitched, without
       taps and fillers, and a second one with every cell and the supplies.
   * - SPEF
     - Parasitics extracted from the routed block. The kit has one set of
       extraction rules, so one file serves both corners.
   * - SDC
     - One stand-alone file per mode in ``sdc/``: ``nbu_func.sdc``,
       ``nbu_func_swoff.sdc`` (VDD_SW off, region isolated) and
       ``nbu_shift.sdc`` (scan shift, ``clk`` at 10 ns).
   * - UPF
     - The two power domains, the supplies ``VDD``, ``VDD_SW`` and ``VSS``,
       the power states of the three modes and of scan with ``VDD_SW`` off
       (``shift_swoff``), and the isolation strategy of the region with its
       clamps inside the block.
   * - Sign-off reports
     - The timing reports of the sign-off run for every mode at SS, TT and
       FF, with the worst setup and hold paths
       (``signoff/timing/MODE/CORNER/*.rpt``), and the IR report and voltage
       map of ``VDD``, ``VDD_SW`` and ``VSS`` (``signoff/ir/NET.log`` and
       ``NET.voltage.csv``). ``make signoff`` copies them after the sign-off
       command through ``make handoff-reports`` and ``make eco1-handoff-reports``.

Constraints
~~~~~~~~~~~

Each SDC file is written from the final timing session of the routed block
and is read on its own. It sources nothing and calls no procedure, and every
period, budget and bound in it is a number. The clocks, uncertainty, derates,
case analysis and exceptions are those the block was signed off with,
together with their comments, and the clocks are propagated.

Every port budget counts from the clock arrival at one register of the block,
which each ``set_input_delay`` and ``set_output_delay`` names with
``-reference_pin``. This register is the one nearest the mean arrival of the
block's registers at both corners, and a new layout names another one. At
each corner your timer takes the register's late arrival for the latest
input and the earliest output, and its early arrival for the others, and it
credits an output path with the clock tree that the path shares with the
register. Use this form. The mean arrival moves by 152 ps between the corners,
and the register's arrival by 61 ps between early and late at SS, which no
single number in one file can follow.

If your timer has no ``-reference_pin``, give each port a plain delay against
the clock at the block's pin, one set for each corner, as the table lists. For
an input, ``-max`` is the budget plus the late arrival and ``-min`` is the
early arrival. For an output, ``-max`` is the budget less the early arrival
and ``-min`` is the late arrival with its sign changed. These delays time the
inputs exactly as the reference pin does. The outputs lose the credit for
the shared clock tree, which was 14.5 to 23.4 ps on the worst ``clk`` output
paths and 15.6 ps on the APB outputs at SS on route-03 (not measured on routes 10 and 13). The bounds from
``rst_n`` and ``pwr_sw_iso`` through the clamps to the engine outputs also
count the outside share differently.

.. list-table:: Port budgets outside the block, modes func and func_swoff, layout route 13
   :header-rows: 1

   * - Ports
     - Clock
     - Outside share, max and min
     - Plain delay at SS, max and min
     - Plain delay at FF, max and min
   * - Engine inputs
     - ``clk``
     - 364 and 0 ps
     - 771.7 and 351.4 ps
     - 607.5 and 210.8 ps
   * - Engine outputs
     - ``clk``
     - 364 and 0 ps
     - 12.6 and -407.7 ps
     - 153.2 and -243.5 ps
   * - ``ctu_valid``, ``ctu_cmd``
     - ``clk``
     - 409 and 0 ps
     - 816.7 and 351.4 ps
     - 652.5 and 210.8 ps
   * - ``ctu_ready``
     - ``clk``
     - 409 and 0 ps
     - 57.6 and -407.7 ps
     - 198.2 and -243.5 ps
   * - Reconstruction inputs (``wb_*``)
     - ``clk``
     - 455 and 0 ps
     - 862.7 and 351.4 ps
     - 698.5 and 210.8 ps
   * - ``wb_ready``
     - ``clk``
     - 455 and 0 ps
     - 103.6 and -407.7 ps
     - 244.2 and -243.5 ps
   * - APB inputs
     - ``pclk``
     - 4000 and 0 ps
     - 4102.5 and 86.2 ps
     - 4057.8 and 49.7 ps
   * - APB outputs
     - ``pclk``
     - 4000 and 0 ps
     - 3913.8 and -102.5 ps
     - 3950.3 and -57.8 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in``
     - ``clk``
     - 363.6 and 0 ps
     - 771.3 and 351.4 ps
     - 607.1 and 210.8 ps
   * - ``pwr_sw_idle``, ``scan_out``
     - ``clk``
     - 363.6 and 0 ps
     - 12.2 and -407.7 ps
     - 152.8 and -243.5 ps
   * - ``rst_n``, ``pwr_sw_iso``
     - ``clk``
     - 0 ps from the clock edge at the port, bound to 909 ps, no hold check
     - 0 ps
     - 0 ps
   * - ``presetn``
     - ``pclk``
     - as ``rst_n``
     - 0 ps
     - 0 ps

On route 13, release 1.0's layout, the ``clk`` budgets count from
``u_linestore.bank[1].u_samples.check_q$_SDFF_PP0_/CLK``, clocked at
351.4 ps early and 407.7 ps late at SS and at 210.8 and 243.5 ps at FF, and
the ``pclk`` budgets from ``u_apb_regs.held_wdata_q[1]$_DFFE_PP_/CLK``, at
86.2 and 102.5 ps at SS and 49.7 and 57.8 ps at FF. Each SDC file gives its own
figures in a comment above the budgets. In mode shift every port except the
clocks and ``pwr_sw_iso`` has 4000 ps max and 0 ps min against ``clk``, from
the same register, which is 4407.7 and 351.4 ps for the inputs and 3648.6
and -407.7 ps for the outputs at SS, and 4243.5 and 210.8 ps and 3789.2 and
-243.5 ps at FF. There ``pwr_sw_iso`` is bounded to one shift period (10 ns)
from the port with no hold check, because in scan mode it reaches the clamps
directly.

The Liberty arcs of ``rst_n``, ``pwr_sw_iso`` and ``presetn`` are plain setup
checks against the clock of the synchronizer that they reach. The bound of
909 ps from the port without clock latency is in the SDC only, so time these
inputs against the SDC and not against the arc.

Read-back
~~~~~~~~~

``make handoff-check`` reads the views back, each step in a session of its
own, and writes ``check/report.txt`` in the hand-off folder. A step fails on a
difference over its tolerance, and a step that does not finish fails too.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Read back
     - Tolerance
     - Release 1.0 (route 13)
     - Release 1.1
     - Release 2.0
   * - The netlist, SPEF and SDC of each mode at each corner, against the
       routed database with the block's own constraints, on the worst setup
       and hold slack and on the worst slack into and out of each interface
     - 0.5 ps
     - 0.00 ps in all 6 sessions (func 9.66 and 34.46 ps at SS, 227.05 and
       10.53 ps at FF)
     - 0.00 ps in all 6 sessions (func 24.30 and 17.88 ps at SS, 221.05 and
       11.97 ps at FF)
     - 0.00 ps in all 6 sessions (func 6.09 and 32.81 ps at SS, 181.08 and
       12.03 ps at FF)
   * - LEF and Liberty under an empty top, at a zero outside budget
     - links and times
     - 2,656 pins agree, 2,654 timed ends, -16.87 and 36.67 ps at SS, 418.64
       and 10.55 ps at FF
     - 2,656 pins agree, 2,654 timed ends, 0.75 and 19.16 ps at SS, 425.17
       and 12.77 ps at FF
     - 2,656 pins agree, 2,654 timed ends, -34.69 and 34.70 ps at SS, 362.48
       and 12.45 ps at FF
   * - Setup and hold arcs of the sampled inputs, against the block's own
       checks
     - 0.5 ps
     - 0.26 ps at most at FF; at SS 0.62 ps on ``rst_n`` (a listed miss) and
       under 0.5 ps on the other 24 arcs
     - 0.13 ps at SS and 0.10 ps at FF at most
     - 0.12 ps at SS and 0.14 ps at FF at most
   * - Clock-to-output arcs of 12 sampled outputs, against the block's own
       arrivals without derate
     - 1.5 ps
     - model over the block by 0.69 ps late and under by 0.17 ps early at
       most (SS)
     - model over the block by 0.71 ps late and under by 0.16 ps early at
       most (SS)
     - model over the block by 0.64 ps late and under by 0.17 ps early at
       most (SS)

The read-back times every session as the flow and sign-off do, with the
inputs of a gate that share a net timed one by one; under the timer's
default of timing them together, a ``wb_data`` input path of route 13 read
6.19 ps of hold at FF against 12.03 ps. If your timer has such a setting,
time each input alone.

The model's clock-to-output tables are indexed by the output net's total
capacitance, whose first point is the port net's own wire, so the read-back
loads each output with every point less that wire.

The empty top of release 1.0 reads -16.87 ps at SS on the setup arc of
``rst_n`` (491 ps), which it counts from the reference register's late
arrival. The block bounds ``rst_n`` and ``pwr_sw_iso`` by one ``clk`` period
from the port instead, in its SDC, and meets that bound; time both ports by
the SDC, as above. In release 1.0 the setup arc of ``rst_n`` at SS reads
0.62 ps over the block's own check (491.14 against 490.52 ps at 0 ps slew),
on a path from the port through the clamp enables into the scoreboard. The
output load was ruled out by timing the block with it, and the port's bound
by writing the model without it; its cause was not found, and the read-back
keeps the verdict as a listed miss in ``flow/handoff_misses.txt``. Release
1.1's read-back and the grade's each pass 53 checks with no listed miss
(their own lists, ``eco/eco1/handoff_misses.txt`` and
``grades/g1200/handoff_misses.txt``, are empty). A listed row that no
failing verdict matches fails the read-back, as seen once with a stale row
added by hand and once with the grade's two rows on its layout of ECO 3.

The sample takes the first, middle and last input and output of every
interface, at clock and data slews of 0 and 40 ps and at the lightest load
and the load nearest 10 fF.
The combinational arcs from ``rst_n`` and ``pwr_sw_iso`` through the clamps to
the outputs of engines 4 to 7 and ``scan_out[15:11]`` are not compared. The
check was seen to fail on a Liberty copy with one setup value of ``ctu_valid``
raised by 10 ps, on an SDC copy with the CTU input budget raised by 10 ps,
which left the block's worst slack unchanged and moved the CTU input paths by
10 ps, and on release 1.1's slow Liberty with the early clock-to-output table
of ``eng0_req_ready`` raised by 2 ps (1.87 ps over the block).

Pins
----

.. figure:: images/floorplan.png
   :width: 100%

   The 13 SRAM macros (blue), the switched region's fence (orange hatch)
   and its VDD_SW straps on M9 (green) among the VDD and VSS straps, and the
   signal pins (red) on all four edges, 260.82 x 173.88 um. Drawn by ``make
   floorplan-picture`` from the final DEF of release 1.0; the picture drawn
   from release 1.1's is the same file.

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

Connect the core clock to ``clk`` (1.1 GHz) and the APB clock to ``pclk`` (100
MHz). The two are asynchronous, and every crossing between them is inside the
block. The core does not need ``pclk``, so ``pclk`` can stop while no APB
access is in flight. In scan shift ``clk`` runs at 100 MHz and ``pclk`` is not
used, because the block gives its ``pclk`` registers ``clk`` while
``scan_mode`` is 1. The clock root is near the middle of the block, under the
clock pin on the north edge.

The port budgets in the SDC count from the mean clock arrival at the block's
port registers. Balance your clock tree so that the registers on your side of
each port are clocked at that mean, which means giving the block's ``clk`` and
``pclk`` pins the insertion delays below as their latency in your tree. Each
port register lies within the spread shown around the mean. That spread is
already timed inside the block, and the sign-off limit on it is 5% of the
period (45.5 ps).

.. list-table:: Clock arrival at the port registers, sign-off 05 (layout route 13)
   :header-rows: 1

   * - Corner
     - ``clk``, mean arrival
     - ``clk``, largest distance from the mean
     - ``pclk``, mean arrival
     - ``pclk``, largest distance from the mean
   * - SS (0.63 V, 100 C)
     - 378.9 ps
     - 27.5 ps
     - 93.3 ps
     - 1.3 ps
   * - FF
     - 227.5 ps
     - 14.4 ps
     - 53.3 ps
     - 1.5 ps

These figures are the sign-off command's clock check over the 4,335 ``clk``
and 48 ``pclk`` port registers of mode ``func``. Modes ``func_swoff`` and
``shift`` give the same ``clk`` means within 0.1 ps.

The budgets count the minimum delay outside every port as 0 from the mean
arrival, so your driving register's clock-to-output and wire add to the hold
slack below, and a clock that reaches it later than the mean takes from it.
Flat timing of a chip has been seen to read hold 4 to 6 ps worse inside a
block than the block's own sign-off does. Count on that loss at the ports
too.

.. list-table:: Worst hold slack on port paths at FF, sign-off 05 (layout route 13)
   :header-rows: 1

   * - Mode
     - Input port path
     - Output port path
     - Left after a 6 ps loss in flat timing
   * - ``func``, ``func_swoff``
     - +9.4 ps, ``eng2_req_cand[58]`` to ``engine[2].u_port.intake_cand_q[58]``
     - +53.2 ps, ``eng3_rsp_data[86]``
     - +3.4 ps
   * - ``shift``
     - +10.1 ps, ``eng2_req_cand[58]`` to ``engine[2].u_port.intake_cand_q[58]``
     - +52.6 ps, ``eng3_rsp_data[86]``
     - +4.1 ps

The routed repair pads hold to 11.9 ps in the flow's own timing: the 5.9 ps
by which the flow was seen to read an end better than the sign-off timing,
and 6 ps more for flat timing at the chip level. In the sign-off timing
route 13 leaves at least 9.4 ps of hold at FF on every path in every mode, so
about 3 ps remain for your clock's offset at the worst input once flat
timing's loss is counted. Its five worst ``clk`` hold paths at FF are all
port inputs (9.4 to 9.9 ps), so every register-to-register path inside it
keeps at least 9.9 ps, over the 4 to 6 ps that flat timing has been seen to
lose. Its ``pclk`` paths keep at least 21.4 ps.

Release 1.1's layout has a clock tree of its own. In the sign-off run of a
clean clone of commit ded898d (``make signoff-runs``), the mean arrival at
its 4,348 ``clk`` port registers of mode ``func`` is 380.6 ps at SS and
225.4 ps at FF, and at its 48 ``pclk`` port registers 90.9 and 52.2 ps. The
largest distance from the mean is 32.8 ps at FF for ``clk`` (at SS, the
port register skew in the README's table of its targets) and at most 1.5 ps for
``pclk``. Its SDC files name its reference registers and give their
arrivals in a comment above the budgets. Its worst hold at FF, in the same
table, is on a port input in mode ``shift`` (``eng5_req_word[5]``) and
leaves less than 1 ps after flat timing's loss.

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
       engines 4 to 7 are dropped at isolation. ``pwr_sw_idle`` is
       registered, so sample it no earlier than the second ``clk`` edge after
       the last request handshake of engines 4 to 7.
   * - Raise ``pwr_sw_iso``
     - At least 4 ``clk`` cycles before ``VDD_SW`` begins to fall.
   * - Switch ``VDD_SW`` off, and later on
     - Any time while ``pwr_sw_iso`` is 1.
   * - Lower ``pwr_sw_iso``
     - At least 4 ``clk`` cycles after ``VDD_SW`` is good. If engines 4 to 7
       are to take part in the next CTUs, lower it while ``ctu_ready`` is
       high (see the interface specification, section Releases).
   * - Engines 4 to 7 served again
     - The block takes about 7 cycles to release the region (2 to
       synchronize, 4 in reset with the clamps closed, 1 for the ports to
       raise ``req_ready``). Fetches are served from the next CTU built with
       engines 4 to 7 in its mask.

The 4-cycle margins are counted in ``clk`` cycles, so ``clk`` must run across
both changes of ``pwr_sw_iso``. While ``rst_n`` is low the raw
``pwr_sw_iso`` closes the clamps directly. At power-on with ``VDD_SW`` off,
hold ``pwr_sw_iso`` at 1 and ``rst_n`` at 0, and start ``clk`` before you
release ``rst_n``, so that the clamp register and the synchronizer are reset
to their isolating state.

Every signal that leaves the region passes an AND clamp on ``VDD``, 1,127
cells in ten groups (``u_clamp_*`` in ``nbu_top``), each group with an enable
register and a clamp-control gate of its own (in ``u_iso_control``). While the
region is isolated, and in scan mode while ``pwr_sw_iso`` is 1, every clamp
gives 0, which keeps every valid and ready of the region low. In scan mode
with ``pwr_sw_iso`` at 0 the clamps pass the region.

.. list-table:: Clamped outputs of the region
   :header-rows: 1
   :widths: 40 10 12 38

   * - Port or group
     - Bits
     - Isolated, or scan mode with ``pwr_sw_iso`` at 1
     - Effect
   * - ``engN_req_ready``, ``engN_rsp_valid``, ``engN_rsp_kind``,
       ``engN_rsp_id`` and ``engN_rsp_data``, N = 4 to 7
     - 200 per engine
     - 0
     - ports 4 to 7 take no request and give no response
   * - ``scan_out[15:11]``
     - 5
     - 0
     - the region's chains (see Scan)
   * - candidate openings of engines 4 to 7, into the scoreboard
     - 296
     - 0
     - no candidate opens
   * - verdict takes of ports 4 to 7, into the scoreboard
     - 4
     - 0
     - no verdict is taken
   * - releases of engines 4 to 7, into the CTU control
     - 8
     - 0
     - no release arrives, and the masks leave engines 4 to 7 out instead
   * - busy flags of ports 4 to 7, with their word and error reports, which
       are not used
     - 12
     - 0
     - the idle bit sees nothing of the region
   * - BIST fail flags of group 1's two macros
     - 2
     - 0
     - ``BIST_FAIL`` bits 11:10 read 0

``pwr_sw_idle`` and ``STATUS`` bit 1 come from the always-on side and read 1
while the region is isolated.

The input buffers of ports 4 to 7 sit on ``VDD`` in the block's east strip.
If engines 4 to 7 are off while the region is isolated, their outputs into the
block must still be held at a defined level by the chip's own isolation. The
block ignores them while the region is isolated.

Supplies and bumps
------------------

Each rail has its bumps at 50 um pitch in both directions, on sites fixed by
the floorplan. The ``VSS`` sites are offset from the ``VDD`` sites by half a
pitch in x and in y, and ``VDD_SW`` takes the sites that neither uses inside
the region's fence (x = 185.4 to 243.5 um). Positions are the bump centres
from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump sites (um)
     - Bumps
     - Feed points
   * - ``VDD``
     - x = 25, 75, 125, 175, 225 and y = 25, 75, 125, over the whole block
     - 15
     - 90
   * - ``VSS``, shared by both domains
     - x = 50, 100, 150, 200, 250 and y = 50, 100, 150, over the whole block
     - 15
     - 90
   * - ``VDD_SW``
     - x = 200 and y = 25, 75, 125, over the region
     - 3
     - 9

A bump pad is 16 um wide. It feeds the M9 straps of its net under the pad at
three points each, at the pad's centre and 6 um above and below it. That is
two straps under each ``VDD`` and ``VSS`` pad and one under each ``VDD_SW``
pad. The block's M8/M9 mesh carries all three nets over the region, so that
``VDD`` reaches the east strip. Place the block so that these sites fall on
your bump grid, because the IR results below hold only with bumps there.

The specification limits the block's own drop, from its bumps to its cells,
to 3% on ``VDD`` and on ``VDD_SW`` at 1.25 times the power of its peak
workload (2.4% at the workload's own power). That is the whole of the chip's
IR budget. The chip's drop up to the bumps comes on top of the block's, so
the chip can use only what the block leaves of the 3%.

.. list-table:: Static IR drop, sign-off 05 (layout route 13)
   :header-rows: 1

   * - Rail
     - Power at the workload (SS)
     - Drop at that power
     - Drop at 1.25 times
     - Share of the chip's 3%
     - Left for the chip
     - Worst point
   * - ``VDD``
     - 71.7 mW
     - 8.84 mV (1.40%)
     - 11.1 mV (1.75%)
     - 58%
     - 1.25% (7.9 mV)
     - clock trim cell of line-store memory 1 (256x128), (104.9, 168.2)
   * - ``VDD_SW``
     - 15.9 mW
     - 10.7 mV (1.69%)
     - 13.4 mV (2.12%)
     - 71%
     - 0.88% (5.5 mV)
     - filler beside group 1's clock gate, (221.0, 108.3)
   * - ``VSS``
     - 87.7 mW
     - 12.3 mV (1.95%)
     - 15.4 mV (2.44%)
     - 81%
     - 0.56% (3.5 mV)
     - line-store memory 1 (256x64), (115.6, 22.9)

The drop is the sign-off command's static analysis at 0.63 V, with ideal
supplies at the feed points and the activity of the testbench's workload
run. Static drop scales with current, so the drop at 1.25 times the power is
the measured drop times 1.25. The specification counts the SRAMs at 3.0 mW per 256x128,
2.0 mW per 256x64 and 2.5 mW per 64x256, and the sign-off adds these figures
to each macro's own Liberty power of about 3.1 mW. It therefore counts
73.0 mW of SRAMs against the specification's 32.5 mW, and the figures above
are pessimistic. The standard cells draw 14.6 mW in all in the same run
(10.2 mW on ``VDD`` and 4.6 mW on ``VDD_SW`` in sign-off 03).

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

The block has full scan with 16 chains, and chain N runs from ``scan_in[N]``
to ``scan_out[N]``. Chains 11 to 15 lie wholly in the switched region and
leave it through the clamps, and chains 0 to 10 lie wholly on ``VDD``, so no
chain crosses the region boundary. All 32 pins are on the north edge.

.. list-table:: Scan chains of releases 1.1 and 2.0, traced by the scan-shift check in the final netlists of layout 05 and grade 22 (build of commit ded898d)
   :header-rows: 1

   * - Chain
     - Pins
     - Flip-flops
     - In the region
     - ``scan_out`` gives the data
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - 620
     - no
     - as shifted in
   * - 1
     - ``scan_in[1]``, ``scan_out[1]``
     - 620
     - no
     - as shifted in
   * - 2
     - ``scan_in[2]``, ``scan_out[2]``
     - 620
     - no
     - as shifted in
   * - 3
     - ``scan_in[3]``, ``scan_out[3]``
     - 620
     - no
     - as shifted in
   * - 4
     - ``scan_in[4]``, ``scan_out[4]``
     - 620
     - no
     - as shifted in
   * - 5
     - ``scan_in[5]``, ``scan_out[5]``
     - 620
     - no
     - as shifted in
   * - 6
     - ``scan_in[6]``, ``scan_out[6]``
     - 620
     - no
     - as shifted in
   * - 7
     - ``scan_in[7]``, ``scan_out[7]``
     - 620
     - no
     - as shifted in
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - 620
     - no
     - as shifted in
   * - 9
     - ``scan_in[9]``, ``scan_out[9]``
     - 620
     - no
     - as shifted in
   * - 10
     - ``scan_in[10]``, ``scan_out[10]``
     - 620
     - no
     - as shifted in
   * - 11
     - ``scan_in[11]``, ``scan_out[11]``
     - 565
     - yes
     - inverted
   * - 12
     - ``scan_in[12]``, ``scan_out[12]``
     - 565
     - yes
     - inverted
   * - 13
     - ``scan_in[13]``, ``scan_out[13]``
     - 565
     - yes
     - inverted
   * - 14
     - ``scan_in[14]``, ``scan_out[14]``
     - 565
     - yes
     - inverted
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - 565
     - yes
     - inverted

The chains hold all 9,645 flip-flops, 6,820 on ``VDD`` and 2,825 in the
region. Each flip-flop passes its inverted output on, so a chain of odd
length inverts. In release 1.0 (9,637 flip-flops, 6,812 on ``VDD``) chains
0 to 2, 4 to 6, 8 and 9 hold 619 flip-flops and invert, and the others are
as above. The chains are stitched by location at placement and then
stitched again by clock arrival after the clock tree, which keeps their
members and lengths but changes their order. Take the order from the
hand-off netlist of the layout that you integrate.

.. list-table:: Test control
   :header-rows: 1

   * - Port
     - Shift
     - Capture
     - Functional use
   * - ``scan_mode``
     - 1
     - 1
     - 0
   * - ``scan_en``
     - 1
     - 0
     - 0
   * - ``clk``
     - shift clock, 100 MHz at most
     - capture clock, 100 MHz at most
     - core clock
   * - ``pclk``
     - not used
     - not used
     - APB clock
   * - ``VDD_SW``, ``pwr_sw_iso``
     - on with 0 or 1, or off with 1, static through the pattern set
     - as in shift
     - as the power controller sets them

Hold ``scan_mode`` at 1 through every pattern set. It switches the ``pclk``
registers onto ``clk`` through the scan clock multiplexer (``u_pclk_mux``),
so every flip-flop shifts and captures on ``clk`` and the chains need no
lockup latches. It also hands the clamps to ``pwr_sw_iso`` and forces the
SRAM read data to 0.
``scan_en`` selects the scan input of every flip-flop and opens the root clock
gates through their test enables, over a buffer tree of its own inside the
block. Run ``clk`` at 10 ns or slower, which is the rate of the
specification and of the ``shift`` mode's sign-off. At 10 ns the longest
chain (620 flip-flops) takes 6.2 us to load. The sign-off holds ``scan_en`` and ``scan_mode`` constant in every
mode, so their own changes are not timed. Change ``scan_en`` at least one
shift period before the next ``clk`` edge.

With both rails on, no SRAM output or clamp delivers an unknown into a scan
flip-flop at capture, so the block's responses need no masking in the chip's
compactor. With ``pwr_sw_iso`` at 1 the clamps hold ``scan_out[15:11]`` and
every other output of the region at 0, so the always-on chains and the clamps
are tested and the region's chains give 0. With ``VDD_SW`` off this keeps the
region's floating outputs away from the always-on flip-flops, and their
captures need no masking either. The ``region-scan`` check shows this on the
final netlist. While ``VDD_SW`` is off and ``scan_mode`` is
0, the clamps also hold ``scan_out[15:11]`` at 0, and the region's chains
give nothing else. Mask those five outputs in any test that reads the block
in this state.

``pwr_sw_iso`` is not timed against the capture clock, so keep it static
from the first shift of a pattern set to its last unload. With both rails on
you can run a pattern set with it at 0 or at 1 and change it between sets.
After any pattern set every register holds pattern data, the APB registers
included, so reset the block with ``rst_n`` and ``presetn`` before functional
use.

To test with ``VDD_SW`` off (the interface specification gives the same
sequence, section Scan mode and isolation):

#. Switch ``VDD_SW`` off as in functional use, with ``pwr_sw_iso`` raised at
   least 4 ``clk`` cycles before ``VDD_SW`` begins to fall.
#. Raise ``scan_mode``. The clamps stay closed, because ``pwr_sw_iso`` is 1.
#. Shift and capture with ``pwr_sw_iso`` held at 1.
#. After the last unload, set ``scan_en`` to 0 and drive ``rst_n`` low.
#. Lower ``scan_mode``, and keep ``rst_n`` low with ``clk`` running for at
   least 8 cycles. The synchronized reset sets the clamp registers meanwhile,
   and ``pwr_sw_iso`` holds every clamp closed until it has.
#. Release ``rst_n``. The region stays isolated until you lower
   ``pwr_sw_iso``, at least 4 ``clk`` cycles after ``VDD_SW`` is good.

If ``scan_mode`` falls while ``rst_n`` is high, the clamp registers still
hold pattern data, and clamps can open for up to three ``clk`` edges on the
region's floating outputs.

In functional use ``scan_en`` and ``scan_mode`` must be 0.

Memory BIST
-----------

The BIST runs March C- on all 13 macros in parallel at ``clk`` and is run
through the APB registers (see the interface specification, sections
Registers and Memory BIST). The march runs on ``clk``, and each access needs
``pclk``.

.. list-table:: BIST registers
   :header-rows: 1

   * - Address
     - Register
     - Bits used
   * - 0x004
     - ``CTRL``, write only
     - bit 1 ``BIST_START`` starts the BIST (bit 0 ``CLEAR`` clears the
       counters)
   * - 0x008
     - ``STATUS``, read only
     - bit 0 idle, bit 2 BIST running, bit 3 BIST done
   * - 0x024
     - ``BIST_PASS``, read only
     - bits 12:0, set for each macro that was tested and passed
   * - 0x028
     - ``BIST_FAIL``, read only
     - bits 12:0, set for each macro that was tested and failed

#. Wait until ``STATUS`` bit 0 (idle) is 1, and present no CTU command,
   writeback beat or engine request until the next step ends.
#. Write 0x2 to ``CTRL``. A slave error means that the block was not idle,
   or took a transfer at the edge at which the core handled the write, and
   nothing was started.
#. Poll ``STATUS`` until bit 3 (done) is 1. The march takes 2,560 ``clk``
   cycles (ten operations on each of 256 words), and bit 3 rises 2,564
   cycles after the core takes the write, about 2.3 us at 1.1 GHz. Each APB
   access adds about 4 ``pclk`` cycles for its crossing. The ready outputs
   of the engine, CTU and writeback ports are low from the edge at which the
   core takes the write to the edge after bit 3 rises, and ``pwr_sw_iso``
   must not change.
#. Read ``BIST_PASS`` and ``BIST_FAIL``.
#. Start the next picture with a picture start, because the BIST overwrites
   the memories.

A run with every macro good reads ``BIST_PASS`` = 0x1FFF and ``BIST_FAIL``
= 0. The region's two macros are tested only if the region was out of
isolation when the BIST started. Otherwise both of their bits stay 0, and a
good run reads ``BIST_PASS`` = 0x13FF.

.. list-table:: Result bit of each macro, in ``BIST_PASS`` and ``BIST_FAIL``
   :header-rows: 1

   * - Bit
     - Macro
     - Instance
   * - 0
     - line store ``fakeram_256x128``, memory 0
     - ``u_linestore.bank[0].u_samples.u_macro``
   * - 1
     - line store ``fakeram_256x128``, memory 1
     - ``u_linestore.bank[1].u_samples.u_macro``
   * - 2
     - line store ``fakeram_256x128``, memory 2
     - ``u_linestore.bank[2].u_samples.u_macro``
   * - 3
     - line store ``fakeram_256x128``, memory 3
     - ``u_linestore.bank[3].u_samples.u_macro``
   * - 4
     - line store ``fakeram_256x64``, memory 0
     - ``u_linestore.bank[0].u_vectors.u_macro``
   * - 5
     - line store ``fakeram_256x64``, memory 1
     - ``u_linestore.bank[1].u_vectors.u_macro``
   * - 6
     - line store ``fakeram_256x64``, memory 2
     - ``u_linestore.bank[2].u_vectors.u_macro``
   * - 7
     - line store ``fakeram_256x64``, memory 3
     - ``u_linestore.bank[3].u_vectors.u_macro``
   * - 8
     - group 0 bank, phase 0 (``fakeram7_64x256``)
     - ``u_group0.bank_port[0].u_bank.u_macro``
   * - 9
     - group 0 bank, phase 1 (``fakeram7_64x256``)
     - ``u_group0.bank_port[1].u_bank.u_macro``
   * - 10
     - group 1 bank, phase 0 (``fakeram7_64x256``), in the region
     - ``u_region.u_group.bank_port[0].u_bank.u_macro``
   * - 11
     - group 1 bank, phase 1 (``fakeram7_64x256``), in the region
     - ``u_region.u_group.bank_port[1].u_bank.u_macro``
   * - 12
     - left store (``fakeram7_64x256``)
     - ``u_leftstore.u_column.u_macro``
