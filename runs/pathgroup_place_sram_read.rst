Partition placement: SRAM read data into an adder
=================================================

Run ``pg-place-1``: the partition at two paths per partition (RTL of 22:17,
32,027 cells), placed at the slow corner with scan flops, clock gates, 5% OCV
and 0.22 ns of setup uncertainty, ideal clocks.

All failing endpoints were one path, from the delay line's two-port SRAM read
data straight into a 17-bit adder (``delayed_sum`` in ``delay_line``)::

    g_path[0].u_delay_line.u_mem.u_mem/B_DOUT[*] -> g_path[0].u_delay_line.delayed_sum[12]
    slack -0.158 ns  (macro clock-to-output 5.58 ns with the late derate)

The macro's clock-to-output leaves about 1.1 ns of the period, so nothing may
sit between an SRAM's output and its first register. The sum was moved behind
the read register, and the complex multiplier went back to four products,
since the three-product form needs ``sI + sQ`` right after the SRAM.

==================================  ==========  ==========
run                                 WNS (ns)    TNS (ns)
==================================  ==========  ==========
``pg-place-1``                      -0.158      -0.984
``pg-place`` (1 path, 984 um wide)  +0.611      0.000
==================================  ==========  ==========
