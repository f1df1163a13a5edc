r01: trial synthesis at four streams
====================================

The first synthesis of the whole RTL ran with ``STREAMS`` = 4 and all eight
SRAMs, through the flow's synthesis step at the WC corner with LVT, RVT and SLVT
cells and our clock-gate insertion. It took 528 s and 760 MB.

From the synthesis statistics::

    136564 2.85E+04 cells
     19017 5.55E+03   DFFHQNx1_ASAP7_75t_L
        46   12.072   ICGx1_ASAP7_75t_L
         8    2.216   ICGx2_ASAP7_75t_L
         8  1.1E+04   fakeram_256x128
    Chip area for module '\uplink_dfe': 28451.419080

That is 136,564 cells (about 16,000 of them BUFx2), 19,017 flops and 17,444 um2
of cells beside 11,007 um2 of SRAM, well above the planned 50,000 cells. Unit
syntheses put each stream at about 25,000 cells (filter about 10,000, AGC about
7,400, reorder queue about 7,600) and the shared logic (compressor, framer,
register ring, coefficient banks) at about 17,000, so three streams come to
roughly 100,000 to 110,000 cells and five to about 160,000.

Decision: ``STREAMS`` is set to 3, the count nearest 50,000 cells, with six SRAMs.
The design is not cut or padded to reach a size. The cell count is about twice
the plan's estimate because every multiplier is a Booth array split over two
registered stages for 1.0 GHz at SS, and each stream has eleven of them
(four filter products, four gain products, two squares and the gain law).
The count at three streams is recorded in the next synthesis run.
