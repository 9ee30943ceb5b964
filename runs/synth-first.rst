First synthesis of the full block
=================================

The first synthesis of ``skikda_mee`` ran with yosys at the SS corner and the
909 ps core clock, with the adder map left empty, the generic pass run without
ABC and one ABC mapping with the kit's delay script. DFFHQx4 is kept out of
mapping because it has no scan twin. The counts below come from one snapshot of
the RTL before the first commit, synthesized at each setting of ``HASH_LANES``
with ``chparam``.

Cell counts by lane setting
---------------------------

The following table gives the counts at each lane setting. Logic cells leave
out buffers and ties, as the sign-off size check does.

=========== ========= =========== ========= ======= =========== ============ =======
HASH_LANES  cells     logic cells buffers   flops   clock gates cell area    SLVT
=========== ========= =========== ========= ======= =========== ============ =======
4           170,405   154,333     16,070    25,081  130         22,322 um2   11.9%
3           155,583   140,646     14,935    24,125  125         20,554 um2   12.1%
2           142,350   128,854     13,494    23,169  120         18,872 um2   13.5%
=========== ========= =========== ========= ======= =========== ============ =======

A lane costs about 12,000 to 13,700 logic cells with its share of the front
end's dispatcher. No setting comes near the 50,000 cells that the requirements
state, so the rule of the nearest count cannot choose ``HASH_LANES``. The
sign-off size bar of 150,000 logic cells (1.5 times the planned 100,000) fails
at four lanes and passes at three and two. The flops alone are about twice the
plan's 13,000 scan flops, and the 14 macros add 15,447 um2.

The following table gives the flops by unit at four lanes, from the register
names of the netlist. Output registers of a unit that drive a top-level wire
take that wire's name, so they are counted under the top level.

============ ======
unit         flops
============ ======
u_front      8,428
u_xbar       4,339
u_walk       4,009
u_wb         2,982
top level    2,102
lanes        2,048
u_md         838
u_csr        330
============ ======

Settings that were decided
--------------------------

Two settings were compared on the same RTL. The following table gives the
counts at four lanes before and after each change.

==================================== ========= ============ =======
netlist                              cells     area         SLVT
==================================== ========= ============ =======
LVT, enables as multiplexers         212,176   41,660 um2   0%
LVT, clock gates for shared enables  193,269   39,856 um2   0%
LVT, clock gates (later RTL)         172,743   37,941 um2   0%
LVT and SLVT, clock gates            170,405   37,769 um2   11.9%
==================================== ========= ============ =======

The first two rows come from an earlier RTL snapshot. Yosys ``clockgate`` now
turns every set of at least eight flops that share an enable into one
ICGx1 with its test enable tied low, and the scan step joins that pin to the
internal scan enable. It removed about 19,000 cells of feedback
multiplexers. With SLVT offered to ABC next to LVT, 11.9% of the cells came out
SLVT, within the 25% that the requirements allow, with 2,300 fewer buffers.
The flow now maps to LVT and SLVT, and the share is measured again after
placement.

Lines from the tools at four lanes with LVT and SLVT::

    25077 7.31E+03   DFFHQNx1_ASAP7_75t_L
      130   34.117   ICGx1_ASAP7_75t_L
    Chip area for module '\skikda_mee': 37768.874160

Open items
----------

The block is about three times the required size at every lane setting, and
the choice of ``HASH_LANES`` is open. The RTL still changes, so these counts
are repeated with each synthesis of the committed RTL.
