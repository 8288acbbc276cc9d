Timing views against the flat layout
====================================

The hand-off Liberty views had been read only at two arcs (``req_valid`` and ``wb_valid`` at the fast corner), and
the integration notes listed them as not compared with flat timing. We added ``make view_check``, which times each
revision's view in a wrapper with the block's ports and compares the setup and hold slack of every port with the
routed layout and its SPEF at the same corner. Both sides read the functional constraints with the port delays
counted from the clock edge at the port, because the reference register of the budgets lies inside the block and
the wrapper has none. The wrapper leaves out the exceptions of the clock crossings, which end at inner pins.

First comparison
----------------

The first comparison, on the layouts of commit 2e97349 at the fast corner, left the derates out of the wrapper on
the assumption that the views carry them. Inputs agreed within 7.3 ps, but every output read better in the view::

    setup +0.0784 axi_rready output 2.1115 2.1899
    hold  +0.0749 axi_rready output 1.3804 1.4553

The differences are 5 % of the clock-to-output delays, so the views' delay arcs are nominal while their setup and
hold checks carry the derates of the paths inside the block. With the derates kept in the wrapper, as a top keeps its
own, every port agreed within 7.3 ps at the fast corner. The integration notes say that the top must derate the
views' delay arcs.

Bounds
------

.. list-table::
   :header-rows: 1

   * - corner
     - largest setup difference
     - largest hold difference
   * - slow
     - -15.5 ps (``req_rlist[2]``)
     - -2.2 ps (``ahb_hrdata[22]``)
   * - typical
     - -13.8 ps (``req_rlist[2]``)
     - -1.3 ps (``ahb_hrdata[7]``)
   * - fast
     - -7.3 ps (``req_rlist[1]``)
     - -0.9 ps (``axi_araddr[7]``)

A negative difference means the view reads less slack than the layout. The largest are on the ``req_rlist`` and
``req_size`` inputs at slow, where the view is pessimistic. We set the check to fail where a view reads a port more
than 5 ps better or more than 20 ps worse than the layout, or times a port that the layout does not. A worse reading
only costs the top margin, while a better one can hide a miss. The ECO views gave the same figures, since the R and
B ports are not among the largest differences. The slow view read at the fast corner fails the check, with 1,108 of
1,128 slacks outside the bounds (setup 2.42 ns worse and hold 2.05 ns better at ``axi_rready``).

Reference register
------------------

We also tried to write hand-off constraints that name the reference registers instead of sourcing the sign-off
environment's script. Chosen in our own session with all three corners loaded, the register differed from sign-off's
choice at each corner, and port slacks moved by up to 95 ps at slow, in steps by port group, because the pessimism
removed on the clock path shared with each capturing register changes with the reference. Chosen with one corner
loaded and its SPEF read first, as sign-off does, the ``clk_fabric`` register matched sign-off's at slow and
typical, but the ``clk_core`` register did not. We kept the constraints as they are, and the integration notes list
the registers that sign-off chose in the release run.

Hand-off constraints and shift views
------------------------------------

The hand-off SDCs are now generated for each mode and corner with the reference registers written out by name
(*Integration of the load-store unit*, Port budgets), and the view check reads them. Both sides still count the port
delays from the clock edge at the ports, so the figures above did not move. The shift views of both revisions, new
in this round, agree within the same bounds at every corner, with the same largest differences as the functional
views: setup 15.5 ps worse at ``req_rlist[2]`` (slow) and hold 2.2 ps worse at ``ahb_hrdata[30]`` (slow). No view of
either mode read a port more than 1.5 ps better than the layout (``ahb_hrdata[1]`` hold, typical).

Each hand-off SDC was then read in a fresh timing session with only the kit's libraries, the hand-off netlist and
the corner's SPEF. All twelve read without a message. Copies with a sourced script, a reference register that does
not exist and a crossing pin that matches nothing were each rejected: the first for its ``source`` line, the second
because the input delays' reference pin names nothing, and the third because the crossing's pins are not found.

Not checked
-----------

- The views were not read inside a real top with its own clock tree and paths.
