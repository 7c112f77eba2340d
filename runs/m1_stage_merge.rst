============================================
M1: one set of stage scripts for both levels
============================================

The partition's stages were under ``flow/scripts`` and the top's under
``flow/carpinus_det``, and many top stages repeated the partition's commands.
Every stage that both levels run now has one script in ``flow/scripts``:
floorplan, taps, timing repair after the tree, global routing, fill,
detailed routing, extraction, the final stage, the abstract and the timing
views. Each level gives the script its own settings files and a small file
of hooks (``flow/<level>/level.tcl``) that names its views and abstracts,
reads its constraints, opens its databases and names its supply nets.
Procedures that both levels used twice are in ``flow/scripts/procs.tcl``:
library reading, the supply check, extraction, the scan flop swap, chain
stitching, tracing and the chain file, the clock network walk and driver
upsizing, hold repair with the freed hold-delay cells, the collection of
hold paths and the threshold swaps, and parts of the floorplan checks.
Stages that really differ keep their own scripts, among them the top's power
grid, placement, clock trees, clock balance, hold repair and hold buffers.

Where the levels do different things, a setting or the hook says so, and
each level keeps what it did:

=====================================  ==========================  ==========================
Difference                             det_part                    carpinus_det
=====================================  ==========================  ==========================
order of opening a database            database, views, SDC,       views, database, wire
                                       then parasitics             estimates, parasitics, SDC
timing repair after the tree           SDC on no parasitics        SDC on the placement's
                                                                   estimates
hold repair after the tree             HB cells freed, then        buffers, partitions'
                                       buffers                     outputs left out
repair at global routing               slew, then timing           slew with 25% and 10%
                                                                   margins, no timing
hold repair on the routes              one session, both corners   fast-corner swaps, then
                                                                   slow-corner undo
final stage                            timed at both corners       timed by the report
                                                                   sessions, one a corner
=====================================  ==========================  ==========================

The top's tap database is now named ``2_2_tap.odb`` like the partition's,
and its timing repair writes ``4_2_repair_timing.odb``, which make copies to
``4_cts.odb``. Every stage's stamp lists every file that the stage sources,
so make rebuilds both levels once.

How it was run
==============

The partition was built from synthesis at commit 1e56ffa, the code before
the merge, at 8 threads and 14 for detailed routing. Each partition stage of
the merged code then ran alone (``make -o <stamp> <product>``) in a build
folder of its own, on a copy of that build's input database, at the same
thread count, and each product was compared with that build's by SHA-256.
SPEF files were compared without their ``*DATE`` line.

The top of that build was not ready, so the top's products of that build
were not compared. Instead, the top's stages that the merge changed most and
that run in minutes ran with the code before the merge and with the merged
code, at 8 threads, on copies of run R2's input databases, and their
products were compared with each other. For the top, and again for every stage
of the partition, a wrapper printed every tool command that a stage runs,
with its arguments and the objects by name, while the long commands and the
database writes were stubbed out (routing, placement, repair, extraction and
the writes of databases, DEF, netlists and parasitics). Each stage ran so
with the code before the merge and with the merged code, on run R2's
databases, and the two command lists were compared.

Partition products
==================

=================  ==================================  ================  ================  ======
Stage              Product                             1e56ffa           Merged            Result
=================  ==================================  ================  ================  ======
2_1_floorplan      ``2_1_floorplan.odb``               11db0eaa07c73dc8  11db0eaa07c73dc8  same
2_2_tap            ``2_2_tap.odb``                     8c33c5d5598671e9  8c33c5d5598671e9  same
2_3_pdn            ``2_3_pdn.odb``                     4f7e8e4301cbd124  4f7e8e4301cbd124  same
2_4_scan           ``2_4_scan.odb``                    dbc3c44e537ae00e  dbc3c44e537ae00e  same
3_1_global_place   ``3_1_global_place.odb``            d3ec0a3fb0203aea  d3ec0a3fb0203aea  same
3_2_scan_chains    ``3_2_scan_chains.odb``             c234d8884ab06151  c234d8884ab06151  same
3_2_scan_chains    ``scan_chains.txt``                 81d546a083ccabe4  81d546a083ccabe4  same
3_3_repair         ``3_3_repair.odb``                  3d6d4345f6acbfb8  3d6d4345f6acbfb8  same
3_4_legalize       ``3_4_legalize.odb``                0224b927218089be  0224b927218089be  same
3_4_legalize       ``reports/3_place_setup.rpt``       8f1a513080441250  8f1a513080441250  same
3_4_legalize       ``reports/3_place_hold.rpt``        de929de9a7d8ca5e  de929de9a7d8ca5e  same
3_place            ``3_place.odb``                     0224b927218089be  0224b927218089be  same
4_1_clock_tree     ``4_1_clock_tree.odb``              20f33e95c0d5579f  20f33e95c0d5579f  same
4_1_clock_tree     ``scan_chains.txt``                 598c4fb2685fba5d  598c4fb2685fba5d  same
4_2_repair_timing  ``4_2_repair_timing.odb``           33b8d65b40bf0217  33b8d65b40bf0217  same
4_2_repair_timing  ``reports/4_cts_setup.rpt``         1cb66c9521036d86  1cb66c9521036d86  same
4_2_repair_timing  ``reports/4_cts_hold.rpt``          a0546021fddf7541  a0546021fddf7541  same
5_1_global_route   ``5_1_global_route.odb``            c542e49a3692fed5  c542e49a3692fed5  same
5_1_global_route   ``reports/5_1_setup.rpt``           67e17e68b25dc921  67e17e68b25dc921  same
5_1_global_route   ``reports/5_1_hold.rpt``            d87d3374ffd6ce4f  d87d3374ffd6ce4f  same
5_2_fill           ``5_2_fill.odb``                    ddf3e9e752e456ae  ddf3e9e752e456ae  same
5_4_hold_eco       ``5_3_detail_route.spef``           6bd0b6457f181f3d  6bd0b6457f181f3d  same
5_4_hold_eco       ``5_4_hold_eco.odb``                13bfa6cc4422d504  13bfa6cc4422d504  same
6_final            ``6_final.odb``                     13bfa6cc4422d504  13bfa6cc4422d504  same
6_final            ``6_final.def``                     26b2db4c763c33e8  26b2db4c763c33e8  same
6_final            ``6_final.v``                       fe3efdec0c95e9f6  fe3efdec0c95e9f6  same
6_final            ``6_final.spef``                    88fe9c9646c087d6  88fe9c9646c087d6  same
6_final            ``reports/6_final_setup_slow.rpt``  6590aead4da030e9  6590aead4da030e9  same
6_final            ``reports/6_final_hold_slow.rpt``   6eb56966d6320007  6eb56966d6320007  same
6_final            ``reports/6_final_setup_fast.rpt``  183f631f7c20e51a  183f631f7c20e51a  same
6_final            ``reports/6_final_hold_fast.rpt``   cdd632973c9b69ef  cdd632973c9b69ef  same
6_final            ``reports/6_final_electrical.rpt``  e3b0c44298fc1c14  e3b0c44298fc1c14  same
views_lef          ``views/det_part.lef``              d80123062a4c9770  d80123062a4c9770  same
views_slow         ``views/det_part_slow.lib``         9e5bb68633014f06  9e5bb68633014f06  same
views_fast         ``views/det_part_fast.lib``         94363a5f9b32647e  94363a5f9b32647e  same
views_typical      ``views/det_part_typical.lib``      8e3621cb6f88c424  8e3621cb6f88c424  same
=================  ==================================  ================  ================  ======

The hashes are the first 16 hexadecimal digits of each SHA-256. The chain
file of the placement stage is compared with that of the code before the
merge run on the same input, since the build's chain file is the clock tree
stage's, which rewrites it.

Top products on R2's inputs
===========================

==============  =======================================  ================  ================  ======
Stage           Product                                  1e56ffa           Merged            Result
==============  =======================================  ================  ================  ======
floorplan       ``2_1_floorplan.odb``                    87ef4baf8c9b028d  87ef4baf8c9b028d  same
taps            ``2_2_tap.odb``                          66dbc4635bfce8ec  66dbc4635bfce8ec  same
fill            ``5_2_fill.odb``                         a8924426607c8b20  a8924426607c8b20  same
hold_eco        ``5_4_hold_eco.odb``                     5c5f9da8e7fc59f2  5c5f9da8e7fc59f2  same
hold_eco        ``5_4_hold_eco_fast.swaps``              4902e52d55756f95  4902e52d55756f95  same
final           ``6_final.odb``                          1e5c9271fec1f777  1e5c9271fec1f777  same
final           ``6_final.def``                          f530b6621271cc0a  f530b6621271cc0a  same
final           ``6_final.v``                            ea6bfd9e403dac8e  ea6bfd9e403dac8e  same
final           ``6_final.spef``                         5de81a2714ae4690  5de81a2714ae4690  same
final           ``reports/6_final_setup_slow.rpt``       852dc8ba62a90bdb  852dc8ba62a90bdb  same
final           ``reports/6_final_hold_slow.rpt``        e119058eee71a311  e119058eee71a311  same
final           ``reports/6_final_setup_fast.rpt``       7099e4886c360611  7099e4886c360611  same
final           ``reports/6_final_hold_fast.rpt``        0d2fe054932d4f11  0d2fe054932d4f11  same
final           ``reports/6_final_electrical_slow.rpt``  e3b0c44298fc1c14  e3b0c44298fc1c14  same
final           ``reports/6_final_electrical_fast.rpt``  e3b0c44298fc1c14  e3b0c44298fc1c14  same
repair_timing   ``4_2_repair_timing.odb``                59cb504252494fc4  59cb504252494fc4  same
repair_timing   ``reports/4_cts_setup.rpt``              c1872019209636d2  c1872019209636d2  same
repair_timing   ``reports/4_cts_hold.rpt``               6e3b526c3c69bb06  6e3b526c3c69bb06  same
global_route    ``5_1_global_route.odb``                 0a7997a21b531a66  aa11256e31bfcb03  see below
global_route    ``reports/5_1_setup.rpt``                152d0354eae5e9af  152d0354eae5e9af  same
global_route    ``reports/5_1_hold.rpt``                 5a56333a8842e70c  5a56333a8842e70c  same
views_lef       ``views/carpinus_det.lef``               1f6d7705804ea91e  1f6d7705804ea91e  same
views_slow      ``views/carpinus_det_slow.lib``          0df44298b3c3086d  0df44298b3c3086d  same
views_fast      ``views/carpinus_det_fast.lib``          6acb5d018d77856f  6acb5d018d77856f  same
views_typical   ``views/carpinus_det_typical.lib``       c2728b449a439164  c2728b449a439164  same
sdc_func        ``views/carpinus_det_func.sdc``          ab8eb542702a40a4  ab8eb542702a40a4  same
sdc_det_off     ``views/carpinus_det_det_off.sdc``       e58727ef4dae7c80  e58727ef4dae7c80  same
sdc_scan_shift  ``views/carpinus_det_scan_shift.sdc``    cf97a85422e2696b  cf97a85422e2696b  same
==============  =======================================  ================  ================  ======

The final stage's products are also R2's files, since only its timing
reports moved to sessions of their own, and so are the timing views and the
abstract. The hand-off SDCs differ from R2's, because the code before the
merge already reads the parasitics ahead of the SDC.
The top's global routing wrote another database with the merged code than
with the code before it, with the same log and timing reports and the same
DEF. The code before the merge, run again on the same input, wrote the
merged code's database (``aa11256e31bfcb03``), so the stage does not repeat
exactly across sessions with either code, and the difference is the tool's,
not the merge's. Since its DEF is the same, it lies in the stored routing
guides or other data that DEF leaves out. The partition's global routing
repeated exactly.

The other top stages were not run to their products (the power grid,
placement, clock trees, clock balance, hold buffers and detailed routing).

Tool commands
=============

============  ====================  ======  ======  ======================================
Level         Stage                 Before  Merged  Differences
============  ====================  ======  ======  ======================================
det_part      2_1_floorplan             92      92  none
det_part      2_2_tap                    3       3  none
det_part      2_3_pdn                   19      19  none
det_part      2_4_scan                   3       3  none
det_part      3_1_global_place          79      79  none
det_part      3_2_scan_chains            3       3  none
det_part      3_3_repair                82      82  none
det_part      3_4_legalize              83      83  none
det_part      3_check                    2       2  none
det_part      4_1_clock_tree           107     107  none
det_part      4_2_repair_timing        120     120  none
det_part      5_1_global_route         133     133  none
det_part      5_2_fill                   5       5  none
det_part      5_3_detail_route          10      10  none
det_part      5_4_extract                4       4  none
det_part      5_4_hold_eco             891     891  none
det_part      6_check                    2       2  none
det_part      6_final                   89      89  none
det_part      views_fast                35      35  none
det_part      views_lef                  2       2  none
det_part      views_slow                35      35  none
det_part      views_typical             34      35  warning filter
carpinus_det  check_final                1       1  none
carpinus_det  clock_balance            119     120  warning filter
carpinus_det  cts                      112     113  warning filter
carpinus_det  detail_route              87      88  warning filter
carpinus_det  extract                    4       4  none
carpinus_det  fill                      82      83  warning filter
carpinus_det  final                     85      86  warning filter
carpinus_det  floorplan                 86      87  warning filter
carpinus_det  global_route             124     125  dont-use patterns, warning filter
carpinus_det  hold_buffers_fast        106     107  pin order, warning filter
carpinus_det  hold_buffers_slow         86      87  warning filter
carpinus_det  hold_eco_fast             95      96  pin order, warning filter
carpinus_det  hold_eco_slow             86      87  pin order, warning filter
carpinus_det  lef                        2       2  none
carpinus_det  place                    103     104  warning filter
carpinus_det  power                    123     124  database name, warning filter
carpinus_det  repair_timing            117     118  dont-use patterns, database name, warning filter
carpinus_det  report_final_fast         86      87  warning filter
carpinus_det  report_final_slow         86      87  warning filter
carpinus_det  report_hold_buffers       86      87  warning filter
carpinus_det  sdc_det_off               74      75  warning filter
carpinus_det  sdc_func                  73      74  warning filter
carpinus_det  sdc_scan_shift            79      80  warning filter
carpinus_det  taps                      80      81  database name, warning filter
carpinus_det  view_fast                 48      49  warning filter
carpinus_det  view_slow                 48      49  warning filter
carpinus_det  view_typical              48      49  warning filter
============  ====================  ======  ======  ======================================

The merged code runs the same commands as before, in the same order and
with the same arguments, apart from these:

* Every top session that reads views, and the partition's typical view,
  now suppresses the kit's ``STA-1212`` warnings, as the partition's other
  sessions already did. This changes the log alone.
* The top's timing repair and global routing give ``set_dont_use`` the
  patterns of the dont-use list, as the partition's stages do, where they
  gave it the cells that the patterns match. The tool expands the patterns
  into the same cells.
* The top's tap and timing repair databases have their new names.
* The top's fill, global routing and timing repair stages now also run the
  supply check, which reads the database and passes.

In the top's hold repair and hold buffer sessions at the fast corner, the
hold uncertainty on the partitions' boundary is set on the same 536 clock
pins by both codes, in another order, because the list is sorted by object
address. The logs of every traced session are the same apart from the
wording of progress lines (``Supplies:``, ``Scan:``, ``SLVT:``, ``Clock
tree:``), the supply checks that the top now runs and the kit's warnings.

Detailed routing
================

Detailed routing (about 45 minutes at 14 threads) was not run again. With
the router stubbed out, the partition's stage runs the same 10 commands
before and after the merge, with the same arguments, and the top's the same
commands apart from the warning filter.

Scan tracing
============

The scan chain checks of both levels and the top's chain stitching now
follow one procedure, which passes through the kit's hold-delay cells
(``HB1xp67`` to ``HB4xp67``) as through buffers. The partition's check did
so already. The top's did not, although its hold buffers on the routes may
now be delay cells, so a top chain through one would have failed the
final check. On R2's final database, where no top chain passes through
one, the top's check prints the same PASS lines with both codes.

Checks
======

``make det_part-check`` on a copy of the placed partition of the build at
1e56ffa passes, with the same lines as the code before the merge. On a copy
with ``llr_valid`` moved to the north edge and one cell's VDD pin taken off
its net, the check fails both::

    FAIL pin_edges
         llr_valid is on the north edge, not the south edge
    FAIL supplies
         _25211_/VDD is not on VDD_DET

``make -n all``, ``make -n signoff`` and ``make -n ci`` resolve.

What was not compared
=====================

* The top's products of a build at 1e56ffa, which was not ready. On R2's
  inputs, only the stages in the table above ran to their products. The
  top's power grid, placement, clock trees, clock balance, hold buffers and
  detailed routing were compared by their command lists alone.
* The partition's detailed routing: its command list only.
* The partition's products after detailed routing rest on that build's
  routed database, so they show the merged extraction, hold repair, final
  stage and views, not a routing of their own.
