Clock census of release 1.5
===========================

Before any change for release 1.6 we counted release 1.5's clock network at the peak workload, 115 MHz,
typical corner, on its clean-run layout and sign-off folder (``make clock_census`` with
``CENSUS_ODB`` and ``CENSUS_SIGNOFF`` pointed at the release 1.5 build of 063f156). The census reads the
tree from the router's database, times and prices it twice (the router's power analysis on that
database, and stock OpenROAD on sign-off's own database, which is sign-off's reading), and reconciles the
drivers' power with sign-off's ``clock_power_mw``: 17.855 mW on both sides, difference 0.000 mW. The run
took 108 s.

Tree by level
-------------

Level 0 is the port net, and a level is one more driver between the port and the net. Power is each
level's drivers with the switching of the nets they drive, and in the last column the internal power of
the flops' and SRAMs' clock pins on that level's nets.

.. code-block:: text

   clk   nets drivers  types                                        sinks  wide_um  default_um  tree_mW  pins_mW (sign-off / router)
     1-3    3       3  buf_16 (trunk)                                   0     2010           5    0.10    0
       4    3       3  buf_16:2 buf_8:1                                 0     3880           8    0.13    0
       5    8       8  buf_16:4 buf_8:2 buf_4:2                         1     7647          35    0.28    0
       6   28      28  buf_16:8 buf_8:11 buf_4:1 buf_2:5 slgcp_1:3     25     6924         634    0.48    0.76 / 0.75
       7   45      45  buf_16:12 buf_8:9 buf_4:1 buf_2:10 slgcp_1:13   21     9428         283    0.70    0.40 / 0.38
       8   67      67  buf_16:39 buf_8:12 buf_4:3 buf_2:3 slgcp_1:10   17    36108         486    1.86    0.41 / 0.39
       9  238     238  buf_16:53 buf_8:50 buf_4:8 buf_2:2 slgcp_1:125   3    49262         839    2.99    0.01 / 0.01
      10  762     762  buf_16:88 buf_8:222 buf_4:316 buf_2:121 gate:15 4647    19754       67725    7.04   14.23 / 7.79
      11  359     359  buf_16:3 buf_8:204 buf_4:115 buf_2:37          2471        0       36173    3.91    9.67 / 5.42
   aclk    38      38  a 13-buffer trunk chain, then 3 levels           103     3905        1830    0.37    0.26 / 0.13

   total: 1,551 drivers (1,385 buffers, 166 clock gates), 7,288 sinks (7,246 flops, 42 SRAM clock pins),
   139 mm of wide wire and 108 mm of default wire; drivers 17.855 mW in both readings, clock pins
   25.75 mW in sign-off's reading and 14.87 mW in the router's

Counting only what a fanout of 8 requires, with every gate of more than 8 loads driving buffers, the
floor is 1,154 drivers and the surplus 397: 200 at the two leaf levels and 197 above them, 211 of them on
wide nets. The plan's estimate was about 1,230 and 300 (review row 85). The leaves are heavy: 88 buf_16 and
222 buf_8 drive registers at level 10.

Clock gates
-----------

142 of the 166 gates have their enable high in under 1% of the workload's cycles. The lane stage gates,
the background's two gates, the decoder's buffer gate and the scheduler's pipe gate are open in nearly
every cycle of a read element. Behind the gates sit 4,455 flops, 21.26 mW in sign-off's reading and
16.61 mW in the router's.

Registers that hold ungated
---------------------------

2,265 flops do not toggle in the workload window, and their clock pins are reached from the port through
buffers alone. Their clock pins draw 10.95 mW in sign-off's reading and 5.43 mW in the router's (2.02 times,
the double count of review row 84).

.. code-block:: text

   by enable                          by reset
   enable    (D = Q when a select is at one value)   690     asynchronous   938
   feedback  (Q returns, no single select found)     266     port reset   1,314
   constant  (D from a tie: the spare flops)          50     none            13
   other     (load every cycle, from held inputs)  1,259

   largest groups with an enable (router's reading of their clock pins)
   SRAM ports' read words: image 64 + 64, log 4 x 32, count 4 x 16, code 32, program 2 x 32   416   1.0 mW
   AXI slave: request and response registers (aclk)                                          ~90   0.2 mW
   fuse port: data and spare (the data enable is high in every cycle)                          65
   scheduler, logger, MBIST, decoder, register file                                         ~120

The read words of the SRAM ports are the largest group that shares an enable, with the port reset in
the enable's reach, so they were gated first (``rtl/fbist_sram_port.sv``). The ``other`` class is mostly
the SRAM ports' address, data and mask registers and the collars' registers, which load every cycle
from inputs that hold in the workload. They have no enable to gate on without changing what the
registers hold between requests, which neither the equivalence checker nor the side-by-side simulation
would accept, so they stay ungated.
