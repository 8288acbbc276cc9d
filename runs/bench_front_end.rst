Testbench on the synthesis front end's reading of the RTL
=========================================================

The first mutation run could not start: with no mutant switched on, every one of the twelve
testbench runs failed on the netlist that the check builds from the RTL through synthesis's
front end, although all twelve passed on the RTL in Verilator and in the four-state simulator.

What was seen
-------------

The latency run failed first, at cycle 554, with the read data right but the destination
register of an older load::

    ERROR cycle 554: writeback t0 seq 38: rd0 14 data0 39f42f16, expected rd0 19 data0 39f42f16
    ERROR cycle 555: writeback t1 seq 56 before its read data arrived

The ordering run hit its watchdog. The RTL also passed from a random start state
(``--x-initial unique``), so the cause was not an uninitialized register.

Diagnosis
---------

We read the RTL through the front end with its hierarchy kept, and built the testbench on the
RTL with one module at a time taken from that reading. Only ``lsu_tracker`` failed; every other
module passed the latency, workload and ordering runs. The tracker updated its per-ID lists of
outstanding reads and writes in one block of nonblocking assignments with computed indices on
the same vectors (a free and an allocation in one cycle). The two readings disagreed on that
block.

Fix
---

Each entry flag and each ID's list pointers now have their own block, with allocation ahead of
free written as an explicit priority. The function is unchanged.

.. list-table::
   :header-rows: 1

   * - reading of the RTL
     - before
     - after
   * - Verilator, twelve runs
     - pass
     - pass
   * - front end, whole design, random start, twelve runs
     - 0 of 12
     - 12 of 12
   * - mutation check
     - could not start
     - runs; 24 of 30 caught over all modules (85 % needed), control logic passed

The remaining survivors went to the testbench as new directed checks.
