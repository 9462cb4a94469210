Hold 01: hold cells traced to their causes
==========================================

Route 03 carried 5,767 hold cells, about a tenth of the block: 3,084 from the
clock tree stage, 2,526 from the global route stage, 22 from the scan shift
repair, and the rest from the small repairs inside the setup passes.
``scripts/port_hold.tcl`` classes every hold cell by the worst hold path
through it (func at the fast corner, then shift for the cells that func does
not time) and measures the clock arrival of the port registers against the
mean of all registers. On the final netlist of route 03 it gave::

    port-hold: 4373 intake registers, 1655 output registers
    port-hold: fast corner, intake registers -15.1 to +19.1 ps from the mean (mean -1.1)
    port-hold: hold cells, internal                        50
    port-hold: hold cells, port inputs                   1705
    port-hold: hold cells, scan chains                   4009
    port-hold: hold cells, no timed path                    3

The intake registers were not the main cause. Three causes were found:

* Scan hops. The chains are stitched by location before the tree, so each
  chain of about 600 flops crosses some 25 clock leaves, whose arrivals differ
  by up to 40 ps. A hop from an early leaf to a late one misses hold by the
  difference, because clk-to-QN of an SDFH flop at the fast corner is only 34
  to 44 ps and the 5% derates cost about 14 ps between leaves after
  reconvergence credit.
* The repair itself. Without the router's option that pads only failing ends
  (kept in ``tools/``), hold repair also keeps slack in hand at ends that
  meet the margin. After the tree it found 1,918 failing ends and added 3,084
  cells, and on the global routes 27 failing ends took 2,526 cells.
* Port inputs. An input counts from the mean clock arrival with no minimum
  delay outside, and the reference register's clock is derated early and the
  intake register's late, with no reconvergence credit between them. At the
  fast corner that costs about 23 ps, so even an intake register at the mean
  needs 40 ps or more of input path, where a port buffer gives 12 to 15 ps.

Attempts
--------

Each attempt started from route 03's placement and was judged at the clock
tree and global route stages, 7 or 8 threads. Cell counts are those that each
stage's hold repair reports.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Clock tree
     - Global route
     - Shift
     - Result
   * - route 03 (before)
     - 3,084
     - 2,526
     - 22
     - 5,632
   * - 1: chains stitched again after the tree by clock arrival, latest
       leaves first in 10 ps bands
     - 1,636
     - not run
     - not run
     - scan hops halved; 484 scan cells left at the tree stage
   * - 1b: the same in 3 ps bands
     - 1,596
     - 1,675
     - 542
     - inter-leaf hops still fail by a few ps, and the repair without the
       option pads met ends
   * - 2: leaves of intake registers raised one tree level (driver moved to
       its parent buffer's input)
     - 1,594
     - not run
     - not run
     - rejected: the raised gates loaded the upper nets, one intake register
       came 78 ps after the mean at SS (window 45.5 ps), skew 117 ps
   * - 2b: no hold repair at the tree stage
     - 0
     - 3,793
     - 661
     - rejected: the global route repair is less frugal with larger misses
   * - 3: 1b with failing ends only at every stage
     - 1,363
     - 98
     - 78
     - 1,539; setup -9.9 ps at global route
   * - 3b: 3 and a delay cell (HB1) as the port buffer of each data input
       with four loads or fewer
     - 1,089
     - 61
     - 83
     - 1,233; setup +10.3 ps at global route
   * - 3c: 3 with HB2 on inputs with four loads or fewer
     - 813
     - 87
     - 123
     - 1,023; setup -2.5 ps at global route
   * - 3d: 3b without hold repair at the tree stage
     - 0
     - 1,129
     - 106
     - 1,235; setup -7.7 ps at global route
   * - 3e: 3 with HB2 on inputs with eight loads or fewer (kept)
     - 799
     - 67
     - 102
     - 968; setup +11.8 ps at global route

Attempt 2 is the one that the closure plan asked for, clocking the intake
registers ahead of the mean. It failed for a reason that a better-built
intake subtree could avoid, but not within the window: the intake registers
must lead the mean by about 25 ps at the fast corner to need no padding,
which is about 40 ps at SS against a window of 45.5 ps, and their own loads
(the queue and scoreboard registers, clocked at the mean) would then need the
hold delay instead. The delay cell at the port gives the same 40 ps once for
each input bit, where the repair padded each intake register.

The flow keeps attempt 3e: ``flow/scan_order.tcl`` stitches the chains again
after the tree, the clock tree stage gives each data input with up to eight
loads an HB2xp67 port buffer (kept from repair), and every hold repair pads
failing ends only.

Result
------

The release layout, route 10, is built by this flow at commit 74f2474
(8 threads). Route 09, one commit earlier, had 1,228 hold cells and passed
the sign-off command's timing, but its reordered chains ended on APB
registers, which the crossings check failed (pclk data into ``scan_out[9]``
and ``scan_out[10]``). The chains now end on a clk register.

Route 10's hold cells by the class of the worst hold path through them
(``scripts/port_hold.tcl`` on the final netlist with its extraction), against
route 03:

.. list-table::
   :header-rows: 1

   * - Class
     - Route 03
     - Route 10
     - Route 13
   * - port inputs
     - 1,705
     - 928
     - 851
   * - port outputs
     - 0
     - 0
     - 0
   * - SRAM pins
     - 0
     - 0
     - 0
   * - internal
     - 50
     - 4
     - 4
   * - scan chains (SI hops, timed in every mode)
     - 4,009
     - 369
     - 505
   * - no timed path (shift only)
     - 3
     - 3
     - 2
   * - total
     - 5,767
     - 1,304
     - 1,362

By stage, route 10 added 821 hold cells after the tree, 82 on the global
routes, 259 in the shift repair (margin 4 ps) and none in the routed repair,
which repaired setup from -1.3 to +3.9 ps, and 142 in the small hold passes
inside the setup repairs. The port buffers of 874 data inputs are HB2xp67
delay cells, which count as input buffers, not as hold cells.

The port registers stay within the clocks check's window (45.5 ps): the
intake registers arrive from 15.2 ps before to 17.0 ps after the mean at the
fast corner, and from 29.6 ps before to 21.3 ps after at SS (flow
extraction). The timing of route 10 in the sign-off command (slack,
electrical and crossings checks, before the release run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route 03 (sign-off 03)
     - Route 10
   * - setup, SS, func and func_swoff
     - +24.6 ps
     - +6.5 ps
   * - setup, SS, shift
     - +5,487 ps
     - +5,476 ps
   * - hold, FF, func and func_swoff
     - +6.9 ps
     - +3.7 ps
   * - hold, FF, shift
     - +2.1 ps
     - +3.1 ps
   * - placed standard cells
     - 58,183
     - 53,868
   * - SLVT cells
     - 0
     - 0

What limits the count
---------------------

The 928 port input cells sit on inputs that have more than eight loads or
less than 150 ps of setup to spare at SS, so they keep a plain port buffer,
and on intake registers that arrive late enough to need more than one delay
cell. The 369 scan cells are about one for each hop between clock leaves:
a chain of 565 to 620 flops crosses about 25 leaves, and even a hop to a leaf
clocked no later than its own keeps only 4 to 10 ps after the derates, under
the repair's 5 ps margin after the tree. Fewer would need chains that stay
within one leaf, which the chain lengths the specification sets do not allow,
or a clock tree whose leaves follow the chains.

Not done: the intake subtree of attempt 2 was not rebuilt with its own
buffers, and the global route stage's margins (setup 5 ps, hold 3 ps) were
not changed.

Route 13
--------

Route 13 (commit 59d2c6b, ``runs/route-11.rst``) replaces route 10 as the
release layout. Its routed repair times every mode on the extracted wires
and pads hold below 11.9 ps, the measured spread of 5.9 ps between the
flow's and the sign-off timing and 6 ps that the block leaves for flat timing
at the chip level. By stage it added 820 hold cells after the tree, 97 on the
global routes, 68 in the shift repair and 184 in the routed repair, 1,362 in
all by ``scripts/port_hold.tcl``: 58 more than route 10, for about 6 ps more
hold at FF at the sign-off command. Route 11, the same layout up to the
routed repair, had 1,219, 41 of them from a routed repair that worked to
5.9 ps.
