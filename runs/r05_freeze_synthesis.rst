r05: synthesis and floorplan of the frozen RTL
==============================================

The RTL of commit 6b158c6, which is frozen, through synthesis and the floorplan
stages (to the scan swap) with the flow of the same commit, on 4 threads. It
fixes the cell count and the outline that the specification records.

From the synthesis statistics::

    93630 2.15E+04 cells
    17490  5.1E+03   DFFHQNx1_ASAP7_75t_L
    Chip area for module '\uplink_dfe': 21521.127780

and from the floorplan log::

    synthesized area with scan flops: cells 14541 um2, macros 8427 um2
    core 221.454 x 185.220 um, aspect 1.196, utilization 55.99%

=========================  ==========  ==========
figure                     r04         r05
=========================  ==========  ==========
cells after synthesis      90,463      93,630
flops                      17,508      17,490
cell area with scan flops  14,399 um2  14,541 um2
core                       220.752 x   221.454 x
                           184.680 um  185.220 um
=========================  ==========  ==========

The RTL between the two runs changed only in ways that the reports called for:
function bodies that Icarus can compile (proved equivalent), the accumulator
load registers without a reset of their own, and synthesis that keeps the stage
registers' names. The 3,167 more cells were not traced to one of these changes;
the likely cause is the kept register outputs, which synthesis can no longer
merge with the wires they feed. The outline above is now fixed in
``flow/stages.mk``.

Not run here: placement and the later stages of the frozen RTL.
