Placement 02: first placement on the fixed netlist
==================================================

The netlist of synthesis 02 (commit 67c2de1) was placed with the floorplan,
fence, grid, scan swap and stitch of the layout flow, but without timing
repair. The floorplan check passed all 21 items.

.. code-block:: text

   Core 254.340 x 169.560 um (628 rows, 4710 sites), utilization 53.1%
   Scan: 16 chains, lengths 565 565 565 565 565 in the fence and 619 620 outside
   wns max -738.89
   tns max -1209331.25
   Global route: overflow of 319 tracks in 315 congested gcells

The worst paths start at ``rst_n`` and run through the raw term of the clamp
enable into the engine 7 outputs and the scoreboard. The placer's slew repair
had strung seven buffers in a row on the enable net:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: eng7_rsp_data[173] (output port clocked by clk)
      217.77 ^ u_clamp_eng7._005_/Y (BUFx8_ASAP7_75t_R)
      ...    seven load_slew buffers
      806.77 ^ u_clamp_eng7.slice[173].bit_clamp/Y (AND2x2_ASAP7_75t_R)
      926.39 ^ eng7_rsp_data[173] (out)
                909.00 max_delay, -364.00 output external delay
                -381.39 slack (VIOLATED)

The placement stage had no buffering of high-fanout nets and no timing
repair, so these figures judge the floorplan and not the netlist. The next
run adds design repair and setup repair after global placement.

The netlist of this run is proved equal to the RTL with its stitched
chains (scan outputs left out, ``scan_en`` held low) in about 20 s.
