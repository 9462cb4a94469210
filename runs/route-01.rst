Route 01: first global and detailed route
=========================================

The clock tree of cts-01 was routed globally and in detail (``make route``
at commit 172992c). Global routing repaired setup and hold on its routes
with the tree kept as built. Both hold repairs could use the HB delay cells
for the first time, which took the clock tree stage's hold cells from about
4,430 to 3,064.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS, global routes
     - -101.1 ps before repair, +26.8 ps after (4.2% SLVT)
   * - hold WNS, func, FF, global routes
     - -19.9 ps before repair, +5.6 ps after (2,495 cells added)
   * - global route overflow
     - 181 tracks over the adjusted capacity, all with free tracks
   * - detailed route
     - 35 s on 8 threads, 3 markers left

The worst setup path before repair ran from the line store's read register to
the write data of group 0's first bank, a long wire across the block that the
placement estimate had underrated.

The three markers were all M4 spacing, and all at the corner where one 64x256
abutted the macro below it::

    violation type: Metal Spacing
        srcs: net:_01381_ inst:u_leftstore.u_column.u_macro
        bbox = (28.2420, 48.9600) - (28.2780, 49.0080) on Layer M4

The wire into the lowest pin of the upper macro ran beside the obstruction of
the lower one, and the router reported the pins as hemmed in. The stacked
macros now stand 0.192 um apart (four M4 pitches). That is under a row
height, so no row fits between them and no row goes without a tap; the
floorplan check takes such gaps for abutted. Route 02 is the run after the
change.

The filler step also failed, because only RVT fillers were given and rows
next to SLVT cells need their own. Fillers of all three flavors are now given.
