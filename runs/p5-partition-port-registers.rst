P5: partition port registers beside the pins
============================================

The routed partition from P4 missed setup in sign-off by 0.568 ns on three inputs (``req_wdata[89]``,
``req_wdata[101]`` and ``scan_in[1]``), and three input buffers drove more than 300 fF. Each of these inputs ran from
its pin through a single-strength buffer to a register of bank 0 about 900 um to the north, and the 2.33 ns that the
port budget leaves inside the partition did not cover that wire.

P5 tried the structural fix. After global placement, every flop that a port drives, or that drives a port, through one
buffer at most, was moved into the rows above its pin at half density and held there while the rest was placed again
(``global_placement -incremental``). The first and last flop of each scan chain went beside its scan port. 303 ports
matched, and bank 0's 64 ``rsp_rdata`` registers did not, because they also hold the word that the bank writes back
after a correction. Placed timing was fine, but global routing was not:

::

    port registers: 303 ports, 303 cells moved beside their pins
    func slow setup worst 0.48165 tns 0.000 failing 0
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_4_5_0_clk_regs
    Total           837702        215718           25.75%             0 /  5 / 225     (after 5 iterations)

Cell density in 40 um bins over the pin corridor rose to 69 to 95%, and all 200 congested tiles lay in the corridor,
from x = 700 to 1,046 um and y = 0 to 200 um. The corridor is 236.8 um wide (the core's 1,061.28 um less bank 1's
784.48 um data macro and two 20 um halos), so its 476 pins cannot spread further without moving that macro.

The pull was taken out again. Each input now gets an ``sg13g2_buf_4`` from ``buffer_ports`` to drive the long wire,
and the remaining misses are left to timing repair at global route and to the repair on the routed wires (P6). The
pins are spread evenly over the whole corridor, 0.50 um apart on average, in place of a fixed 0.48 um step that left
8 um of it unused.

.. list-table::
   :header-rows: 1

   * - figure
     - P4 (e3fedae)
     - P5, registers pulled
     - P6, stronger input buffers
   * - placed setup, func slow (ns)
     - +0.423
     - +0.482
     - +0.505
   * - global route overflow
     - 0
     - 225 after 5 iterations, rule dropped on a clock trunk
     - 0 (after 50 extra iterations)
   * - setup after repair at global route (ns)
     - -0.08
     - not reached
     - -0.17 (TNS -0.38)
