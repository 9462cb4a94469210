Placement 03: design and setup repair in the placement stage
============================================================

Placement 02 had no repair, and its worst slack of -739 ps came from
unbuffered high-fanout nets. The placement stage now runs design repair and
setup repair after global placement and stitching, legalizes, and repairs
setup again. SLVT is allowed only in a last pass when RVT and LVT leave a
failure, and the stage fails above a 28% SLVT share.

The first repaired run reached +24 ps inside the stage but lost 158 ps in
legalization. A new buffer whose loads were all inside the fence had been
added to the fence's group, and the legalizer then carried buffers that the
repair had placed outside the fence up to 164 um into it. Such a buffer now
joins the fence only where the repair placed it inside.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Worst slack
     - TNS
     - Overflow
     - SLVT
     - Cells
   * - place-02
     - no repair
     - -739 ps
     - -1,209,331 ps
     - 319 tracks
     - 0
     - 43,311 (synthesis)
   * - place-03a
     - repair, old fence join
     - -133.9 ps
     - -244.5 ps
     - 149 tracks
     - 6.9%
     - 50,401
   * - place-03
     - repair, fence join by place, SLVT only if needed
     - +29.9 ps
     - 0
     - 177 tracks
     - 0%
     - 50,229

The report of place-03 (commit 942b9bc) lists as worst paths
``u_apb_regs.word_count_q[0]`` to ``word_count_q[31]``, the ``rst_n`` bound
into the scoreboard (+67.2 ps) and ``clamp_closed_q[3]`` to the engine 7
outputs (+37 ps). The floorplan check passes all 21 items, and the placed
netlist is proved equal to the RTL with its chains.

Not run at this stage: the clock tree, so the 45 ps SRAM clock lead at the
fast corner is not modelled. An 85 ps early clock put on the 13 macro clock
pins by hand, as the tree will give at the slow corner, made 31 endpoints
fail by up to 41 ps (the group 1 arbiter into a bank address pin, and the
stager into the line store's enable and a bank's data). The repair after
the clock tree has to allow SLVT there, or those two RTL paths need another
stage. Hold, routing and sign-off were not run.
