Slice SRAM clocks on their own leaf buffers (runs 9 and 10)
===========================================================

Run 8 missed the clock-pin slew limit at TT (60 ps) on eight registers, all on two leaf nets,
``clknet_leaf_50_clk`` and ``clknet_leaf_55_clk``. We read the nets back from sign-off's TT
parasitics. Leaf 55 is driven by a ``BUFx12f`` and spans 16 x 22 um with ten flops, which
alone gives about 25 ps, but the tree stage had also hung two SRAM clock pins on it. The
staging macro's clock pin loads 25 fF, as much as the ten flops together, so the edge slowed
to 61.2 ps at the registers beside it.

The tree stage now takes the SRAM clock pins off before the tree is built, as before, and
afterwards gives each SRAM a copy of the nearest ungated leaf buffer, fed from the same tree
net as that buffer and placed at the macro's clock pin (``flow/common/sram_clock.tcl``). The
SRAMs are then clocked at the depth of the registers around them and load no register's leaf
net. The tree is also built to a sink slew of 65 ps at SS, of which the builder aims at 4/5.

Run 9 rebuilt the slice from synthesis to GDS. Run 10 repeated it after the scan stitching
stopped leaving the RTL's tie-off behind the scan outputs; placement came out byte for byte
the same, so the tree and routing of run 9 stand.

::

    SRAM clock: u_bank0.u_sram_hi.u_macro/clk on clkbuf_sram_0, a copy of clkbuf_leaf_55_clk (15.3 um away)
    SRAM clock: u_bank1.u_sram_hi.u_macro/clk on clkbuf_sram_2, a copy of clkbuf_leaf_38_clk (6.5 um away)
    detailed route, extracted SS setup wns 52.9 ps, hold wns 30.5 ps
    detailed route, extracted FF setup wns 140.4 ps, hold wns 11.3 ps
    SS registers 7007, insertion mean 311.9 ps, min 301.4, max 361.6
    SS port registers 293, insertion 302.5 to 322.9 ps, worst 10.9 ps from the mean

.. list-table::
   :header-rows: 1

   * - Run
     - Worst register clock slew at TT (ps)
     - SRAM clock slew at TT (ps)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Insertion at SS, mean (ps)
   * - 8
     - 61.2 (sign-off)
     - not read
     - +19.6 (sign-off)
     - +11.1 (sign-off)
     - 304.5 (sign-off)
   * - 9
     - 42.9 (the router's extraction)
     - 20.8
     - +52.9
     - +11.3
     - 311.9

The slew figures of run 9 come from the router's own extraction with the TT libraries, not
from sign-off; sign-off's figures for run 10 are in ``runs/slice_signoff_whole.rst``.
