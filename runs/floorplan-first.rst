First floorplan and power grid
==============================

The floorplan was built from the two-lane netlist of the committed RTL. The
flops were swapped for scan flops first, so that the 52% starting utilization
counts cells with scan, taps and macros over the core. The outline keeps 1.5
wide to 1 tall with a 4.32 um margin around the core, and its height moves in
steps of two rows.

Outline
-------

The following table gives the areas that sized the outline.

=================== ============
item                value
=================== ============
cells with scan     20,705.1 um2
taps and end caps   199.4 um2
macros              15,833.4 um2
core                327.51 x 215.46 um (70,565 um2)
die                 336.15 x 224.10 um
utilization         52.06%
=================== ============

Lines from the tool::

    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 336.150 224.100 ) um
    [INFO TAP-0005] Inserted 3475 tapcells.
    floorplan pass 1: die 336.15 x 224.10, utilization 0.5206

The plan's first estimate was a core of 276 x 184 um. The synthesized cells
with scan take twice the plan's 10,500 um2, so the core came out wider and
taller.

Macros and pins
---------------

The macros were found by master and instance path and placed by rule. The
following table gives the rows from west to east.

===== ========================= ================ ================
row   group                     west macro       east macro
===== ========================= ================ ================
north bank 0, x 4.32 um         data_lo, MY      data_hi, R0
north root store, x 123.12 um   data_lo, MY      data_hi, R0
north bank 1, x 244.08 um       data_lo, MY      data_hi, R0
south bank 2, x 4.32 um         data_lo, R180    data_hi, MX
south bank 3, x 244.08 um       data_lo, R180    data_hi, MX
===== ========================= ================ ================

Each channel between the pin edges of a pair is 20.75 um wide, and each bank's
tag macro stands at the channel's far end. The band between the rows runs from
53.28 to 170.64 um. The west pins (511) and east pins (605) stand in its middle
in pairs of one M4 and one M6 pin every 192 nm, and the 124 south pins sit on
M5 in the gap between banks 2 and 3.

The following table gives the vertical tracks at one channel mouth.

======= ========= ======== =============================
layer   pitch     tracks   note
======= ========= ======== =============================
M3      36 nm     576
M5      48 nm     403      supply pairs every 5.4 um
M7      64 nm     216      every third track reserved
total             1,195    for 1,142 pins of a pair and its tag
======= ========= ======== =============================

The mouth alone would be 96% full, so the budget counts on M5 and M7 over the
macros, whose obstructions stop at M4. Each data macro adds about 920 vertical
tracks above it.

Reserved tracks and grid
------------------------

Every third M7 track of the die, from the track at 16 nm, is a routing
obstruction, 1,751 in all. The grid has M1 and M2 rails, M5 pairs every
5.4 um, M6 straps that alternate power and ground every 2.7 um, M8 straps of
1.6 um centred on M6 straps of their own net, and M9 pins of 1.6 um every
10.8 um. M7 carries only 2,440 stubs of 32 nm under the M8 straps, each on one
of the two free tracks between reserved ones, with vias at 78 nm pitch from
M6 to M8 and 114 nm from M8 to M9.

The first grid failed when the reserved tracks were already obstructed::

    [WARNING PDN-0178] Remaining channel (4.3200, 4.3110) - (279.1800, 184.6890) on M6 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

The grid generator treats a strap that has one free track between two
obstructions as a channel that it cannot repair. The grid now goes in before
the obstructions, with the M7 pair placed on free tracks by its offset, and the
floorplan check holds every M7 supply shape off the reserved tracks. Both
supplies then passed the connectivity check::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

Not checked yet
---------------

Static IR drop and the deck's via spacing above M6 are judged at sign-off,
which has not run on a routed database yet.
