r22: release 1.2's flow under the speed grade's constraints
===========================================================

The record from which every change towards release 2.0 is chosen. Run r22 lays the block out with the flow of
release 1.2 unchanged and the constraints of the speed grade (``clk`` at 0.9375 ns, port budgets of 380, 515, 330
and 470 ps, macro power of 3.56 and 0.95 mW): the flow, constraints and RTL of commit 77e3ff7, whose flow files
are those of release 1.2 (cf503e7) apart from the clock period and budgets. Nothing was changed to reach a figure.

What was run
------------

* ``make groute BUILD=build/r22 THREADS=8`` from an empty build folder (synthesis 27 s, floorplan 28 s, placement
  156 s, tree 200 s, global route 40 s), then ``make gds`` on it (routing 68 s, GDS 60 s).
* ``make timing STAGE=...`` on the placed, tree, globally routed and final databases: the flow's own timing in each
  mode at SS and FF, with placement, global-route or extracted parasitics.
* ``flow/path_classes.tcl`` on the placed and globally routed databases, in each mode at SS: each setup endpoint
  once, with its worst path, sorted into the classes below by its start and end, and the cells that lie on those
  paths.
* ``make channels`` and the global router's log for overflow; ``make bumps`` and ``make ir-groups`` on the
  globally routed database (``IR_LAYOUT=5_1_grt``, placement parasitics) and on the final one (extracted).
* ``flow/grid_trial.tcl`` on the placed database: the grid torn up and built again with each strap change, the
  functional drop read as ``make ir-groups`` reads it, and global route run to price the change in tracks.

Sign-off was not run on this layout. The two scripts take their settings from the environment; run by hand from
the repository's root, with the slow corner's libraries of LVT and RVT and the typical corner's for the drop::

    MODE=func MODE_SDC=constraints/func.sdc LAYOUT_DB=build/r22/results/asap7/mxiq/base/5_1_grt.odb \
      CHECK_LIB_FILES="..." PARASITICS=global_routing CLOCK_TREE_BUILT=1 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
      SLACK_MAX=0 PNR -exit flow/path_classes.tcl
    LAYOUT_DB=build/r22/results/asap7/mxiq/base/3_place.odb MODE_SDC=constraints/func.sdc POWER_LIB_FILES="..." \
      PLATFORM_DIR=$FLOW_HOME/platforms/asap7 GRID_TCL=TRIAL.tcl MACRO_POWER="fakeram7_64x256=3.56 \
      fakeregfile_32x46=0.95" BUMPS_FILE=build/r22/bumps.toml TRIAL_DIR=DIR TRIAL_ROUTE=1 MIN_ROUTING_LAYER=M2 \
      MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 PNR -exit flow/grid_trial.tcl

where PNR is the layout tool of tools/tools.mk (``PNR_TOOL``) and each trial grid is flow/pdn.tcl with the one
strap setting changed.

Synthesis
---------

At 0.9375 ns synthesis gives 72,112 cells (15,902 registers, 35,067 um2 with the macros), against 68,221 at
1.111 ns for release 1.2. Its own estimate misses the clock by 185 ps (148 ps at 1.111 ns, which release 1.2 then
met by +42.3 ps).

Timing by stage
---------------

The flow's own timing, setup at SS and hold at SS and FF, in ps (the worst slack of the mode, and the TNS of setup):

============  =====================  ===================  ===========  ==================  =================
Stage         Setup func             Setup bist           Setup shift  Hold SS             Hold FF
============  =====================  ===================  ===========  ==================  =================
Placed        -300.3 (TNS -1,004.4)  -300.3 (TNS -880.3)  +350.3       +20.1 (shift -2.4)  +9.8 (shift -7.3)
Tree          -27.5 (TNS -74.2)      -27.5 (TNS -54.4)    +280.9       +25.4               +10.2
Global route  -7.9 (TNS -7.9)        -7.9 (TNS -7.9)      +313.1       +33.9               +8.2
Routed        +10.4                  +10.4                +331.7       +21.3               +9.9
============  =====================  ===================  ===========  ==================  =================

Hold at placement is read with ideal clocks in the shift mode, before the chains are stitched again and repaired
after the tree.

Failing endpoints by path class
-------------------------------

On the placed database (ideal clocks, ``func``; ``bist`` has the same classes less the macro address paths):

==================  =========  ==========  ============  =================================================================
Class               Endpoints  TNS (ps)    Worst (ps)    Worst path
==================  =========  ==========  ============  =================================================================
BIST                3          -489.0      -300.3        a bank collar's ``fail`` flop to ``u_bist.pass_q``
Port ``disp/rob``   19         -228.7      -34.8         ``rob_cpl_ready`` to ``u_seq.u_completion.out_mask[1]``
Macro address       14         -124.1      -20.6         ``u_rename.res_tag[2]`` to bank 2's ``addr_in[1]``
Port ``ld/st``      2          -81.5       -46.9         the core reset synchronizer to ``ld_ready``
Port ``br``         1          -45.7       -45.7         the core reset synchronizer to ``br_ready``
Squash fan-out      5          -32.6       -10.1         ``u_rename.res_valid`` to ``u_iq.tail[4]``
Macro read          1          -2.8        -2.8          bank 5's ``rd_out[236]`` to ``u_trf.u_read_s.data[492]``
All                 45         -1,004.4                  380 cells lie on these paths
==================  =========  ==========  ============  =================================================================

On the globally routed database only one endpoint fails, in ``func`` and ``bist`` alike: ``ld_ready``, from
``u_rename.res_tag[1]`` (the registered branch tag, through the squash of the load pipeline), at -7.9 ps, with 12
cells on its path. The shift mode has none. Each class's worst endpoint there, in ``func``:

==================  ======================  ============  ================================================================
Class               Endpoints under 400 ps  Worst (ps)    Worst path
==================  ======================  ============  ================================================================
Port ``ld/st``      2,488                   -7.9          ``u_rename.res_tag[1]`` to ``ld_ready``
Port ``disp/rob``   278                     +2.8          ``u_rename.res_tag[1]`` to ``rob_cpl_valid``
Write fan-out       4,160                   +23.4         ``u_rename.res_tag[3]`` to bank 1's ``wd_in[13]``
Squash fan-out      2,441                   +23.6         ``u_rename.res_mispredict`` to a load skid row
Macro address       147                     +24.5         ``u_seq.u_store.act_age[0]`` to bank 2's ``addr_in[0]``
Load skid (u_seq)   2,691                   +26.9         a load skid head register to its spare row
Port ``br``         7                       +28.9         the core reset synchronizer to ``br_ready``
Rename and queue    475                     +37.3         ``u_rename.stage_src_b[2]`` to ``u_rename.map_q[5]``
Port ``mu``         3,226                   +48.7         ``mu_op_ready`` to an operand buffer row
Port ``scan``       28                      +80.9         ``scan_in[0]`` to a store port row's scan input
Macro read          43                      +99.5         bank 5's ``rd_out[228]`` to its collar's ``fail`` flop
BIST                67                      +141.6        a bank collar's ``fail`` flop to ``u_bist.pass_q``
APB crossing        37                      +197.3        the core reset synchronizer to ``u_core_regs.ack_data_q[8]``
==================  ======================  ============  ================================================================

Cells on failing paths against the SLVT budget: 380 of 91,525 standard cells on the placed database and 12 of
92,565 on the globally routed one, against a budget of 28% (25,627 and 25,918 cells). The cells on paths within
50 ps of failing at global route are 1,019 (1.1%), and within 400 ps 45,098 (48.7%). The failing paths are far too
few to bring SLVT near its 28%.

Area and cells
--------------

On the globally routed database, against release 1.2's at the same stage (run r21):

=========================  ====================  ====================
Figure                     Run r22               Release 1.2 (r21)
=========================  ====================  ====================
Standard cells             92,565                86,064
Cell area                  13,637.4 um2          13,027.0 um2
Of them, synthesized       72,043                67,712
Setup repair buffers       13,266                11,608
Hold buffers               1,487                 674
Port hold delay cells      943                   1,023
Clock tree                 567                   510
Utilization (estimate)     48.66%                47.58%
=========================  ====================  ====================

The utilization is (cells, macros and taps) over the core, as sign-off counts it; release 1.2 read 47.90% in
sign-off after routing. Run r22 leaves some 350 um2 under the grade's 49.1%.

Overflow at global route: 190 tracks in the global router's final congestion report (release 1.2, run r21: 229).
``make channels`` reads 164 tracks at 159 spots on the stage's database, 39 of them in the eight collar channels.

Drop
----

``make ir-groups`` with the grade's macro power, worst drop of each case:

=================  =====================  =====================
Case               Global route (est.)    Routed (extracted)
=================  =====================  =====================
func, VDD / VSS    3.48% / 3.36%          3.52% / 3.37%
group 0            3.41% / 3.27%          3.46% / 3.28%
group 1            3.39% / 3.22%          3.43% / 3.24%
group 2            3.35% / 3.18%          3.40% / 3.19%
=================  =====================  =====================

Every case is over 3%. The same analysis on release 1.2's routed layout at the new clock and macro power read
2.79% and 3.08%. The worst points lie in the collar channels and the middle band, where the macros cut the core's
straps. The functional case bounds the groups, as the plan foresaw.

Grid trials
-----------

On the placed database, with ``flow/grid_trial.tcl`` (functional case; overflow of a global route of the trial,
which has no clock tree yet):

=========================================  =============  ========  ======================
Change of the core grid                    Drop VDD/VSS   Overflow  Routing resource
=========================================  =============  ========  ======================
None (release 1.2's grid)                  3.15% / 3.14%  133       9,717,747
M5 straps every 2.7 um (5.4)               1.83% / 1.90%  190       9,437,742 (-2.9%)
M5 every 3.24 um                           2.12% / 2.22%  153       9,539,647 (-1.8%)
M5 every 3.6 um                            2.38% / 2.25%  154       9,596,260 (-1.2%)
M5 every 4.32 um                           3.01% / 2.61%  140       9,660,646 (-0.6%)
M6 every 5.4 um (10.8)                     2.65% / 2.75%  189       9,603,767 (-1.2%)
M7 every 5.4 um (10.8)                     2.94% / 2.89%  162       9,528,812 (-1.9%)
M5 every 3.6 um and M6 every 5.4 um        1.93% / 1.73%  188       9,481,618 (-2.4%)
M5 every 3.6 um and M7 every 5.4 um        2.08% / 1.99%  176       9,407,745 (-3.2%)
A thin M5 strap between the 5.4 um ones    2.33% / 2.29%  717       9,476,424
=========================================  =============  ========  ======================

The same trials on the globally routed database, which holds the tree and the repair's cells: 3.48% / 3.36% with
release 1.2's grid (174 tracks), 2.47% / 2.40% with M5 every 3.6 um (157), 2.29% / 2.42% every 3.24 um (176) and
1.90% / 2.02% every 2.7 um (239).

The drop is set mostly by the M1 and M2 rails' run to the nearest M5 strap: halving that run takes off a third of
the drop, where twice the M6 or M7 metal takes off a sixth or less. M6 holds most of the overflow (115 of the 133
tracks) and carries the crossbar across the macro rows, so more M6 costs the most. M5 straps every 3.6 um take the
drop under 2.5% at global route for no more overflow there, and every 2.7 um under 2.1% for 65 more tracks, much of
it in the channels' M3 and M4 under the via stacks.

What follows from it
--------------------

* Timing: the flow of release 1.2 nearly closes the grade at global route (one endpoint at -7.9 ps) and closes it
  in its own timing after routing (+10.4 ps). SLVT is needed only on a few paths; the setup repairs are given it
  with the plan's rules (next run), so that they can meet the endpoints that miss with fewer buffers.
* Area: 48.66% at global route leaves about 350 um2 under the 49.1% goal. Buffers that SLVT makes unnecessary are
  the area that this has to give back.
* Drop: every case is over 3%, so the grid changes: M5 straps every 3.6 um in place of 5.4 um.
