2026-12-24-cts: first clock tree and global route
=================================================

``make cts`` then the flow's ``grt`` target on the placed database of
2026-12-24-place, six threads. This run was made to see the classes of
work after placement, not to close them.

The SRAM clock pins were held off the tree builder and hung afterwards on
the leaves nearest 60 ps ahead of the register mean::

    [INFO FLW-0930] cts: 6 macro clock pins held off the tree
    [INFO FLW-0931] cts: u_frontend/u_smp_mem_a/u_macro/clk on clknet_leaf_16_clk_regs, driver at 476 ps against a target of 482 ps

Hold at the fast corner is the open class. Repair found 3,890 endpoints with
hold violations, inserted 655 buffers and stopped with RSZ-0064 at -98.3 ps,
all on the write data of the sample macros (``wd_in``)::

    final |       2 |     655 |            0 |    +3.9% | -98.277 | -49137.414 | u_frontend/u_smp_mem_a/u_macro/wd_in[81]

The worst hold paths have not been read in detail yet. The likely cause is
that the macros have only a typical view, which is also used at the fast
corner, so their 50 ps hold requirement stands against fast-corner data
paths of a few cells from the packer registers. The fix belongs to the next
milestone: hold buffers in the sample channel beside the pins, or a larger
macro clock advance.

Global route after the tree had no overflow on any layer (M2 29.9%,
M3 31.7%, M4 13.9%, M5 10.6%, M6 23.4%, M7 1.5% of the resources), so the
floorplan holds the routing (review finding B1).
