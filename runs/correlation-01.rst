Correlation 01: the flow's final timing against sign-off 03
===========================================================

Route 03 is the layout of commit d101123 (58,183 cells, 13 SRAMs), and
sign-off 03 passed it. This record compares the flow's own timing of that
layout with sign-off 03's reports: the 20 worst setup and hold paths of each
mode (func, func_swoff, shift) at SS, FF and TT by their start and end points,
every endpoint, the clock latency at every register, and slew and load on the
50 worst nets. It names the causes of the differences and the settings that
follow from them.

Running the comparison
----------------------

``scripts/compare_timing.tcl`` loads a layout as the final stage does (the
flow's settings and corners, the routed database, the mode's constraints,
extraction with the kit's rules) and writes the timing of every endpoint, the
listed paths, the clock pins and the worst nets. Because the flow has no
typical corner, it builds one from the TT views. ``scripts/compare_timing.py``
runs it through the router once for each mode and corner set, reads sign-off's
``timing/MODE/CORNER`` reports and writes ``compare.txt`` and
``compare.json``. You run it from the repository's root, with ``--pnr`` (or
``PNR`` in the environment) set to the router command that tools/tools.mk
gives as PNR::

    python3 scripts/compare_timing.py --pnr "$PNR" --signoff build/signoff/full-03 \
        --results build/pnr --out build/corr/compare --options build/corr/pnr_options.tcl

The options file is a copy of tools/pnr_options.tcl with
``set_joint_inputs 0`` added. The script stops on a missing report or an
unreadable line, as it did once each on a wrong folder and a broken
``sta.tsv``. The whole comparison took about 75 minutes on 4 threads, most of
it in reading the clock arrival of each register pin in the shift and
func_swoff sessions. It times the layout four ways.

.. list-table::
   :header-rows: 1

   * - Run
     - Parasitics
     - Constraints
     - Joint inputs
   * - flow
     - extracted as route 03's final stage did
     - read before the parasitics, as route 03's final stage did
     - on (the router's default)
   * - signoff_spef
     - sign-off 03's SPEF
     - read after the parasitics, which are then read again
     - off
   * - proposed
     - extracted as route 03's final stage did
     - read after the parasitics, which are then read again
     - off
   * - groute
     - global route estimate of ``groute_func.odb`` (func only)
     - read after the parasitics, which are then read again
     - off

The ``flow`` run gives route 03's own final figures exactly (+14.3 ps setup at
SS and +7.9 ps hold at FF in func, as ``final.log`` has them).

Causes and fixes
----------------

The flow's timer agrees with sign-off's once it is given the same parasitics
and two settings. On sign-off 03's SPEF, with joint inputs off, the worst
setup path reads +24.5 ps against sign-off's +24.6, the worst func hold at FF
+6.9 against +6.9, and the clock latency at every register is within 0.3 ps of
sign-off's at SS. The remaining differences have five causes.

The router's timer by default times the inputs of a gate that share one net as
switching together. Sign-off, a timer by tables, times each input by itself.
On sign-off's SPEF the worst setup path reads +19.7 ps with joint inputs and
+24.5 ps without, and the 4.9 ps lies in one stage, ``_09406_`` (AO331x1),
whose A2 and A3 share a net. That is half of the 10.3 ps by which route 03's
final stage read the path short. The fix is ``set_joint_inputs 0`` in the
router options, sourced right after the constraints in every stage.

The router's extraction gives 7.6% more wire capacitance than sign-off's
extraction from the same rules file (145.8 against 135.5 pF). The excess is
largest on short nets (a median of +20% under 1 fF, +4.7% over 20 fF), and
resistance is 1.4% lower. It makes setup read 5.3 ps short on the worst path,
and hold read up to 5.9 ps better than sign-off at FF. A shallower context was
tried (``-context_depth 1`` brings the total within 1.3%), but it made the 20
worst setup paths at SS read up to 10.5 ps better than sign-off, since the
long nets into the SRAM pins then lose load. The extraction is kept as it is,
and the margins below cover its spread.

Case analysis holds ``scan_en`` and ``scan_mode`` in every mode, and the
router's timer gives a held net no transition. Sign-off reads every net as if
it switched. Sign-off 03's worst slew, 318.8 ps against 320 at a clock gate's
SE pin, is on the scan enable tree, where the flow reads 169 ps. With the
cases lifted the flow reads 318.3 ps there, and 302.8 ps at
``rebuffer42420/A`` behind the INVx1 on ``scan_mode``, the pin that failed
sign-off 02. The flow repairs and counts slew and load with these two ports
free since commit 1db6375, which this comparison supports. The final stage
still reports slew and load with them held, and should report them free too.

The final stage times func alone, while sign-off's tightest hold is in shift
(+2.1 ps at FF, ``apb_pwdata[0]`` into ``held_wdata_q[0]``). The router takes
several modes in one session (``set_mode`` and ``define_scene``), and a copy
of the final stage that times all three modes gave the same figures as a
session for each mode. The final stage should time all three.

The port budgets count from the register nearest the mean clock arrival,
picked when the constraints are read. The final stage reads them before the
extraction, so the pick is made on unloaded wires. With joint inputs off in
both and only the order changed, shift hold at SS moves from +31.7 to +26.6 ps
(sign-off +25.7), at FF from +2.2 to +0.9 ps (sign-off +2.1), and in a session
of the typical corner alone from +6.6 to +11.9 ps (sign-off +12.2). In the
typical session the port paths then come within 0.4 ps of sign-off's. With two
corners in one session a single register must serve both, and it still errs by
up to 6 ps at one of them (on sign-off's SPEF, shift hold at SS reads +31.6
against +25.7). The margins below cover what remains on the router's own
extraction.

The other causes that were looked for are not causes here.

* Both extract with the kit's one rules file, and sign-off's SS, TT and FF
  SPEF files are the same file, so the rules and their corner do not differ.
* The final stage does not source the platform's RC script. Extraction takes
  wires from the rules and vias from the database, whose cut resistances
  (17.2 ohm on V1 to V3 down to 6.3 ohm on V8) equal the ones sign-off sets,
  so the wire RC settings do not matter there.
* With the same SPEF and no case analysis, the flow reads the far-end slew
  of the scan enable net within 0.3 ps of sign-off. What the flow's timer
  misses is the held net, not the far end.
* One ``read_spef`` and one for each corner gave the same worst slacks to
  0.01 ps at both corners, with the router's SPEF and with sign-off's.
* The SDC sets the derates for both, and stage delays agree within 0.5 ps.
  Output ports alone differ. The flow reads every output 39 ps worse than
  sign-off at SS and 23 ps at FF, in setup and in hold alike, which is 10%
  of the clock latency, the spread between the early and late derates on the
  budget's reference register. Outputs have at least 54 ps at sign-off, so
  this costs nothing now.
* Both time 23,405 endpoints in shift, so no clock gate held open by
  ``scan_en`` leaves registers untimed in the flow. In func_swoff the reset's
  maximum delay ends at the 1,127 clamp inputs in the flow and at their
  drivers at sign-off, with about 590 ps of slack.

Figures
-------

Worst slack in ps. Figures in brackets are not reported by the final stage
(shift, func_swoff, TT) and come from the script with route 03's settings.
func_swoff equals func at every corner in all four columns.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off 03
     - Route 03 final stage
     - Proposed final stage
     - Flow timer on sign-off's SPEF
   * - func, SS, setup
     - +24.6
     - +14.3
     - +19.2
     - +24.5
   * - func, SS, hold
     - +36.4
     - +35.3
     - +35.3
     - +36.4
   * - func, FF, setup
     - +219.8
     - +218.8
     - +217.1
     - +221.9
   * - func, FF, hold
     - +6.9
     - +7.9
     - +7.9
     - +6.9
   * - func, TT, setup
     - +156.2
     - (+154.2)
     - +156.6
     - +157.1
   * - func, TT, hold
     - +19.7
     - (+21.0)
     - +21.0
     - +19.6
   * - shift, SS, setup
     - +5,487.5
     - (+5,484.1)
     - +5,482.5
     - +5,491.7
   * - shift, SS, hold
     - +25.7
     - (+30.9)
     - +26.6
     - +31.6
   * - shift, FF, setup
     - +5,703.2
     - (+5,703.4)
     - +5,701.7
     - +5,704.1
   * - shift, FF, hold
     - +2.1
     - (+1.9)
     - +0.9
     - +3.4
   * - shift, TT, hold
     - +12.2
     - (+5.6)
     - +11.9
     - +11.2

The 20 worst paths of sign-off in each mode and corner were all found in the
flow with the same start and end points. Flow minus sign-off, in ps:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Route 03 final stage, mean (range)
     - Proposed, mean (range)
   * - func, SS, setup
     - -5.1 (-10.5 to +1.7)
     - -4.8 (-11.2 to +1.5)
   * - func, FF, hold
     - +0.8 (-0.1 to +1.9)
     - +0.8 (-0.1 to +1.9)
   * - func, TT, setup
     - -0.7 (-3.6 to +5.4)
     - +1.8 (-1.2 to +7.8)
   * - shift, SS, setup
     - -4.7 (-7.9 to -1.5)
     - -6.1 (-9.5 to -3.1)
   * - shift, SS, hold
     - +1.5 (-2.1 to +6.0)
     - +0.8 (-2.1 to +3.2)
   * - shift, FF, hold
     - +0.5 (-0.4 to +1.5)
     - +0.4 (-1.3 to +1.5)
   * - shift, TT, hold
     - -0.3 (-6.6 to +2.3)
     - +0.6 (-0.3 to +2.3)

Clock latency is the mean over the 9,585 func registers on clk of the middle
of early and late arrival, and skew is its spread, as sign-off gives them. The
router's extraction gives the same clock figures in both runs.

.. list-table::
   :header-rows: 1

   * - Corner
     - Latency, sign-off 03
     - Latency, flow
     - Skew, sign-off 03
     - Skew, flow
     - Register by register, flow minus sign-off
   * - SS
     - 378.7
     - 379.5
     - 50.1
     - 49.4
     - -3.4 to +3.2
   * - TT
     - 282.1
     - 282.3
     - 41.1
     - 39.1
     - -3.6 to +2.1
   * - FF
     - 227.4
     - 227.2
     - 36.1
     - 34.2
     - -3.5 to +1.4

Slew in ps at SS on the worst nets as sign-off reads them (its SPEF, no case
analysis), with the pin that sets each net's worst. The flow's timer
reproduces sign-off's worst pin (319.1 against 318.8 ps at SS, 226.0 against
225.9 at FF) and its worst load (11.50 fF at ``load_slew37135/Y``).

.. list-table::
   :header-rows: 1

   * - Net
     - Pin
     - Sign-off reading
     - Flow, cases held
     - Flow, cases lifted
   * - ``scan_enable_leaf_230_out``
     - ``engine[1].u_port.clockgate$_30/SE``
     - 319.1
     - 169.0
     - 318.3
   * - ``_04373_``
     - ``rebuffer42420/A``
     - 273.8
     - 58.9
     - 302.8
   * - ``net36945``
     - ``u_scoreboard.engine_queue[1].cand_q[3][60]$_DFFE_PP_/SI``
     - 266.6
     - 270.8
     - 270.8
   * - ``net35165``
     - ``hold47167/A``
     - 258.1
     - 251.8
     - 251.8
   * - ``net34402``
     - ``hold52335/A``
     - 251.3
     - 245.0
     - 245.0
   * - ``scan_enable_leaf_205_out``
     - ``engine[2].u_port.clockgate$_29/SE``
     - 239.7
     - 71.4
     - 240.4
   * - ``u_linestore._0088_``
     - ``u_linestore.clockgate$_7/ENA``
     - 238.3
     - 261.6
     - 261.6
   * - ``net35150``
     - ``hold47095/A``
     - 216.5
     - 209.5
     - 209.5

Of the 50 worst nets, 12 are held by case analysis and read 37 to 169 ps in
the flow. With the cases lifted, the flow reads from 3.2% under to 11.2% over
sign-off on all 50. Load on the 50 worst drivers reads from 4.6% under to
12.0% over.

Lines from the reports
----------------------

Sign-off 03, ``timing/func/SS/max_slew.rpt``::

    engine[1].u_port.clockgate$_30/SE       0.320000    0.318761    0.001239 (MET)

The AO331 stage of the worst setup path, in sign-off 03's ``setup.rpt`` (ns)
and in route 03's ``final_timing.rpt`` (ps)::

    24   13.5919    0.0334    0.0382    0.6854 ^ rebuffer49574/Y (BUFx6f_ASAP7_75t_L)
     1    0.7025    0.0206    0.0386    0.7240 ^ _09406_/Y (AO331x1_ASAP7_75t_L)

    24   13.91   34.10   38.67  689.30 ^ rebuffer49574/Y (BUFx6f_ASAP7_75t_L)
     1    0.73   20.47   43.93  733.23 ^ _09406_/Y (AO331x1_ASAP7_75t_L)

The copy of the final stage with the proposed changes, run on route 03's
routed database into the correlation folder, in its log and in
``final_timing.rpt`` with the scan controls free::

    Final: func, worst setup slack 19.2 ps at the slow corner, worst hold slack 7.9 ps at the fast one
    Final: func_swoff, worst setup slack 19.2 ps at the slow corner, worst hold slack 7.9 ps at the fast one
    Final: shift, worst setup slack 5482.5 ps at the slow corner, worst hold slack 0.9 ps at the fast one

    engine[1].u_port.clockgate$_30/SE     320.00  318.34    1.66 (MET)

Each of its figures lies within the spread below of sign-off's, and the scan
enable pin now shows at 318.3 ps, under the 309.8 ps that a routed slew margin
of 3.2% would allow, so the routed repair would buffer it.

Margins
-------

Each margin of the routed repair covers the largest amount by which the
proposed final stage reads better than sign-off. Setup binds at SS and hold at
FF. The ends taken are the register and macro endpoints within 30 ps of
sign-off's worst slack in each mode (97 setup ends at SS, 10,802 hold ends at
FF in func), since a repair leaves ends at its margin from that range. Slew
and load are taken over the 50 worst nets as sign-off reads them, with the
scan controls free as the repair now sees them.

.. list-table::
   :header-rows: 1

   * - Margin
     - Release flow (74f2474)
     - Measured spread, flow better than sign-off by at most
     - Proposed
   * - setup, routed repair
     - 0.0 ps
     - 3.0 ps (``u_writeback.skid_data_q[109]$_DFFE_PP_/D``, func, SS); 1.5 ps on the 20 worst
     - 3.0 ps
   * - hold, routed repair
     - 2.0 ps
     - 5.9 ps (``engine[1].u_port.intake_word_q[2]$_DFFE_PP_/SI``, func, FF); 1.9 ps on the 20 worst, 2.8 ps at the 99th percentile
     - 5.9 ps
   * - slew, routed repair
     - 15%
     - 3.2% (``hold47095/A``, 209.5 against 216.5 ps)
     - 3.2%
   * - load, routed repair
     - 10%
     - 4.6% (``input35288/Y``, 7.86 against 8.24 fF)
     - 4.6%

On route 03 the proposed hold margin would pad 6 shift ends at FF and no func
end, and the setup margin no end. The margins of the global route repair
(setup 5 ps, hold 3 ps, slew 15%, load 10%, shift hold 4 ps) are not changed.
Its estimate differs from sign-off far more than any flat margin could cover:
the clock latency reads 33 ps high at SS, the 20 worst setup paths at SS range
from 19.9 ps worse to 23.8 ps better than sign-off, hold at FF reads up to
10.6 ps better on the 20 worst, and a net into an SRAM pin carries 9.7 fF of
wire in the estimate against 26.2 fF extracted. The routed repair, whose
extraction follows sign-off within the spread above, is where the margins
hold.

What the layouts took
---------------------

Route 10 (commit 74f2474, sign-off 04) was routed before this comparison
ended, so it took only part of it. It repairs and counts slew and load with
``scan_en`` and ``scan_mode`` free (the cause of sign-off 02's and route 04's
slew misses), reads the extraction into each corner (no effect here, as
measured), and its routed repair worked to the margins of the table's first
column. Those followed from the worst path alone, on three layouts: the flow
read setup 5.9 to 10.3 ps under sign-off (routes 03, 04, 08), so the setup
margin was zero, and func hold at FF from 1.0 ps over to 0.3 ps under
sign-off, so the hold margin was 2 ps. The shift margin of 4 ps on the global
routes covers the 2.8 ps that route 08's shift hold lost from the global
routes to sign-off.

Since commits fb8f0a9, 1001371, 08bfc72 and 59d2c6b the flow takes the rest
of the changes below: joint inputs off in every stage and in the hand-off
sessions, every mode timed in the routed repair and the final stage, slew and
load reported with the scan controls free, and the routed repair margins of
the last column, with 6 ps added to the hold margin for flat timing at the
chip level (11.9 ps). Routes 11 to 13 (``runs/route-11.rst``) found two more
causes of difference, both in how one session times several modes:

* The first ``set_mode`` of a session takes over the default mode, with its
  two scenes, and drops the constraints already read into it. Named first,
  ``func_swoff`` took the default scenes, and ``func`` became a mode with no
  scene, so route 11's routed repair and final stage timed ``func_swoff`` in
  place of ``func``, and the scan controls were freed in a mode that timed
  nothing. ``func`` is now named first, and the stage stops unless the modes
  are ``func`` and the others.
* A mode's constraints pick the register that its port budgets count from
  when they are read. The scenes of ``func_swoff`` and ``shift`` took their
  parasitics only after their constraints, so route 12's shift budgets
  counted from another register, 3.4 ps off the read-back's session of the
  mode alone. Each mode's scenes now take the parasitics first.

On route 13, the release layout, the flow's final stage and the sign-off
command (sign-off 05) read:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Final stage
     - Sign-off 05
   * - func, SS, setup
     - +9.7 ps
     - +16.4 ps
   * - func, FF, hold
     - +10.5 ps
     - +9.4 ps
   * - shift, FF, hold
     - +10.5 ps
     - +10.1 ps

Hold at FF now reads within 1.1 ps of sign-off at the worst path, and setup
at SS 6.7 ps under it, the side that errs safe. Sign-off's worst hold is an
engine input (``eng2_req_cand[58]``); its worst register-to-register hold at
FF is at least 9.9 ps, so the 6 ps left for flat timing stands.

Proposed changes
----------------

As proposed, against commit 1db6375; taken into the flow in the commits
named above, in the form that routes 11 to 13 left. In tools/pnr_options.tcl, at the end, in a commit of
its own::

    # Time the inputs of a gate that share a net one by one, as sign-off does
    # On route 03 an AO331 stage with two inputs on one net read 4.9 ps slower
    # timed as switching together.
    set_joint_inputs 0

In flow/groute.tcl after line 16, flow/shift_hold.tcl after line 20,
flow/eco.tcl after line 16 and flow/cts.tcl after line 13, so that every
timing of the stage has it, the block that now stands at groute.tcl 76 to 78,
shift_hold.tcl 63 to 65 and eco.tcl 79 to 81::

    if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
        source $::env(PNR_OPTIONS)
    }

In flow/final.tcl, ``source $flow_dir/electrical.tcl`` after line 4, lines 13
and 14 (``read_sdc``, ``set_propagated_clock``) and line 29 (``write_sdc``)
removed, and after line 35 (``read_extracted``)::

    # Read each mode's constraints on the extracted wires, then the wires again
    # The port budgets count from the register nearest the mean clock arrival,
    # which is found right only once the wires are read.
    set_mode func
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    foreach mode $other_modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [concat $slow_libs $macro_libs]
        define_scene ${mode}_fast -mode $mode -liberty [concat $fast_libs $macro_libs]
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner $results_dir/final.spef
        }
        read_sdc constraints/nbu_$mode.sdc
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
        source $::env(PNR_OPTIONS)
    }
    read_extracted $results_dir/final.spef
    foreach mode $other_modes {
        foreach corner {slow fast} {
            read_spef -corner ${mode}_$corner $results_dir/final.spef
        }
    }
    write_sdc -mode func -no_timestamp $results_dir/final.sdc

The report loop of line 41 then also takes ``func_swoff_slow``,
``func_swoff_fast``, ``shift_slow`` and ``shift_fast``, and line 49 becomes::

    set_mode func
    with_scan_controls_free {
        report_check_types -max_slew -max_capacitance >> $timing_file
        report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
    } {read_extracted $results_dir/final.spef}

In flow/settings.tcl, ``set other_modes {func_swoff shift}`` under the design
inputs, and lines 115 and 116 with two new lines::

    set routed_setup_margin 3.0
    set routed_hold_margin 5.9
    set routed_slew_margin 3.2
    set routed_cap_margin 4.6

In flow/eco.tcl, line 72 takes ``$routed_slew_margin`` and
``$routed_cap_margin``, and lines 15 and 16 move after line 22, followed by
another ``read_extracted $results_dir/eco_before.spef``. In flow/flow.mk, line
35 adds flow/electrical.tcl and ``$(PNR_OPTIONS)`` to ``final_inputs``.

What was not compared
---------------------

* Sign-off's own slew and load on nets other than its worst pin in each
  mode and corner. Its reports give only that pin, so the 50 worst nets were
  read from its SPEF by the flow's timer, which matched that pin.
* Pulse width, minimum period, power, IR and crossings.
* Shift mode at the global route. ``groute.odb``, timed after the shift
  stage's new global route, reads -104 ps of func setup at SS from its
  estimate, which was not followed up, so ``groute_func.odb`` stood in.
* No stage but the final one was run with the proposed changes, and no
  layout was routed with them, so their effect on repair and area is not
  known. No sign-off was run.

