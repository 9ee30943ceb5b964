Floorplan check on the placed design
====================================

``scripts/check_placed.tcl`` holds the placed database and the flow's settings
to the floorplan and scan targets. It was run on the placed database of the
two-lane netlist and on a damaged copy of it made by
``tests/cases/bad_placed.tcl``, which turns the bank 0 west data macro to R0,
moves ``md_cmd_valid`` to M5 and opens one scan chain.

The following table gives the verdict of each item on both databases.

================ ======== ======== ==============================================
item             placed   damaged  damaged copy
================ ======== ======== ==============================================
start-util       PASS     PASS     52.11% at the floorplan
settings         PASS     PASS
outline          PASS     PASS     ratio 1.5000
placed-util      PASS     PASS
macro-count      PASS     PASS
macro-orient     PASS     FAIL     u_xbar.u_bank0.u_data_lo.u_macro R0
macro-rows       PASS     PASS
macro-core       PASS     PASS
keep-out         PASS     FAIL     402 cells inside the halos of the turned macro
pins             PASS     FAIL     md_cmd_valid on M5
reserved-m7      PASS     PASS     1,755 tracks obstructed
reserved-supply  PASS     PASS
layers           PASS     PASS
chains           PASS     FAIL     chain 1 open, one flop in no chain
scan-enable      PASS     PASS
================ ======== ======== ==============================================

The first version of the reserved-supply item counted a track whose wire
would stand exactly one spacing from an M7 stub as a hit, and failed the
placed design with 6,100 findings::

    FAIL  reserved-supply  6100 supply shapes or vias on or beside a reserved track

The item now counts a reserved track only where its wire would come closer
than the M7 spacing, and it requires every via to M7 to land on an M7 stub of
its own net. The placed design then passed every item::

    PASS  reserved-supply  0 supply shapes within spacing of a reserved track, 0 vias off an M7 stub
    CHECK PASS
