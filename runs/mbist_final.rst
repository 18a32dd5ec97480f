..
   ===========================================================================
   mbist_final.rst    Power-virus window and MBIST per SRAM, run 08
   ===========================================================================

###################################################
Run 08: power-virus window and MBIST on the netlist
###################################################

Both parts below were run on the routed chip of run 08 (flow of commit
41263e8, RTL of 5154cd2), ``build/flow/final.odb`` and its netlist
``build/flow/final.v``.

1. Power-virus window
=====================

The specification signs off IR drop at the power-virus activity, with all
16 channels in a burst, the lanes training back to back and every SRAM at
its highest rate. The ``workload`` run reaches that state only after its
bursts are detected near instant 90, so the average over the whole run was
a light load. The run now prints the window as ``FIGURE virus_start_ns``
and ``FIGURE virus_end_ns``, and ``[power]`` in the sign-off configuration
takes activity over that window alone.

The window opens at the first take-up and closes at the last freeze that
arrives before any burst ends. Both edges are seen at the link: a take-up
is the arrival of a frozen event less the cycles it carries, and a burst
ends with its last soft bits or with an overrun event that drops it whole.
In the ``workload`` run the window is 209,772.229 to 312,200.359 ns, which
is 12,390 core cycles and 9 trainings of about 1,376 cycles each.

The window's power and drop are compared below with the whole run, from
``signoff run --only power,ir`` on the same chip.

==================  ============  ============
Figure              Whole run     Window
==================  ============  ============
Total power         69.74 mW      86.65 mW
Clock               29.86 mW      30.60 mW
Sequential          22.37 mW      26.22 mW
Combinational       10.09 mW      18.91 mW
Macros              6.26 mW       8.34 mW
Pads                1.16 mW       2.57 mW
IR drop, VDD        0.45%         0.534% (6.41 mV)
IR drop, VSS        0.36%         0.414% (4.97 mV)
==================  ============  ============

Both drops stay under the bar of 1.6%, which is 2% at 1.25 times the
virus power. The worst VDD point is ``clkbuf_5_6_0_clk_core_root_regs`` in
both runs. Run 08's record quotes 68.6 mW for the whole run, while the
report of that run gives 69.74 mW, the figure in ``signoff.csv``.

2. SRAM access rates
====================

The bench cannot see the SRAM pins, so it counts accesses from the traffic
at the link and the access rules of the specification (section 4). Each
sample costs one write into the snapshot of its antenna, unless the
channel is closed or training, one write into its delay line, one read and
one write of ``u_hist0`` and two reads and one write of ``u_hist1``. Each
soft-bit packet costs eight delay-line reads, four per macro. Each training
costs 749 snapshot words on average at 8 lanes and 3 passes (power 67,
alignment 490, NLMS 192), shared evenly over the four snapshots because the
reference antenna is not seen at the link. A queued channel is taken as
closed 13 instants after the first take-up, which makes the snapshot
writes a lower bound. A probe bound to the RTL wrappers for one run gave
the true counts in the same window, and both are listed below with the
highest rate in the specification's access table.

==========  ========  ========  ===============  ========================
SRAM        Bench     RTL pins  Specification    Bounded by
==========  ========  ========  ===============  ========================
u_snap0     0.170     0.158     1.00             Lane demand, closed channels
u_snap1     0.171     0.201     1.00             Lane demand, closed channels
u_snap2     0.171     0.161     1.00             Lane demand, closed channels
u_snap3     0.171     0.169     1.00             Lane demand, closed channels
u_dly0      0.208     0.208     0.43             Antenna order, live symbols
u_dly1      0.208     0.208     0.43             Antenna order, live symbols
u_hist0     0.627     0.627     0.67             Packet headers
u_hist1     0.941     0.941     1.00             Packet headers
==========  ========  ========  ===============  ========================

Rates are in accesses per core cycle. The table of the specification gives
each rate while the memory's antenna or stream is on the link, and the
window averages over whole instants of 68 words (204 cycles), of which 4
are headers. The history macros serve every sample, so they run at 64/68
of their table rates (2 x 64 / 204 and 3 x 64 / 204), which is the most the
link can carry.

A snapshot is written only while its own antenna's packet is on the link,
one instant in four, so its writes can never exceed 16 / 204 = 0.078, and
in the window they are 0.036 because most channels wait closed in the
take-up queue. Its reads (0.12 to 0.16, the reference antenna's macro
highest) follow the lane sequencer's demand and not the free slots. Each
stream buffer takes one sample per lane step from a word of four and asks
for a word only while one of its two slots is sure to be free, so a
training needs about 749 words in 1,376 cycles. The 0.67 of the table is
the read slots that the writes leave, never reached.

A delay line holds two antennas, so its writes are 32 / 204 = 0.157 of the
table's 0.33. Its reads are 0.051 against 0.10, because a live channel
gives one symbol every 4 instants and the channels become live one
training at a time, from none at the start of the window to 9 at its end.

3. MBIST on the final netlist
=============================

The bench's ``mbist`` run starts March C- through the TAP (MBIST_RUN),
polls MBIST_STATUS until done and prints one line per SRAM from the fail
flags, in the order of the status word above the done bit. ``make
mbist-final`` runs it on ``build/flow/final.v`` (top ``camden``) with the
kit's cell, pad and SRAM Verilog models, in Verilator 5.046, from random
flop and memory contents (seed 1), and fails unless the run ends with all
eight SRAMs passing. The results are below.

==========  =======  ================
SRAM        Result   Status bit
==========  =======  ================
u_snap0     pass     1
u_snap1     pass     2
u_snap2     pass     3
u_snap3     pass     4
u_dly0      pass     5
u_dly1      pass     6
u_hist0     pass     7
u_hist1     pass     8
==========  =======  ================

The status reads 001 after at most 5,570 core cycles from the update of
MBIST_RUN, a bound set by the 50-cycle polling of ``tck``. The lines from
the log are::

    mbist: done within 5570 core cycles, status 001
    mbist: u_snap0 pass
    ...
    mbist: u_hist1 pass
    BENCH PASS
    mbist_final: PASS, all 8 SRAMs on build/flow/final.v

The commands and their times on this machine (two build jobs) are given
below.

==========================  ======  =====  =======  =====================
Command                     Build   Run    Total    Result
==========================  ======  =====  =======  =====================
``make mbist-final``        373 s   26 s   400 s    pass, 8 of 8
``make mbist-final-fault``  366 s   22 s   388 s    fails on u_dly1 alone
==========================  ======  =====  =======  =====================

The bench does not compile in Icarus 13, which rejects its part-selects of
queue elements and its arrays of queues, so the run uses Verilator. Two
changes are made to a run-time copy of the kit's cell models. The delayed
nets of the timing checks are joined to their pins, because Verilator
ignores specify blocks and leaves them undriven (every flop then holds 0).
Flop and latch outputs get 0.1 ns, because with a zero-delay clock tree a
flop behind more buffers than its driver takes the new value on the same
edge. Without that delay all eight SRAMs failed (status 1ff). The bond pad
has no model in the kit, and ``tests/mbist_final_cells.v`` gives it one.

The fault target applies ``tests/cases/mbist_stuck_bit.sed`` to a copy of
the kit's 512x64 model, which renames it and holds read data bit 5 at 0,
and points only ``u_dly1`` at the copy in a copy of the netlist. The status
then reads 041 and the run ends with::

    mbist: u_dly1  fail
    BENCH FAIL mbist: MBIST fails on u_dly1 (at 50114.930 ns)

The other seven SRAMs pass in that run.

4. Not checked
==============

The netlist run has no cell or wire delays and checks function only. It
starts from one random seed, where the sign-off command's gate simulation
uses three seeds and all ones. Only the functional branch of the kit's SRAM
models is used, so their timing checks and ``A_DLY`` are not exercised.
The fault target injects one stuck data bit in one macro, and no address,
coupling or enable fault. The window figures come from one run of the
``workload`` case, and the even split of snapshot reads puts ``u_snap1``,
the most frequent reference, 17% above its bench figure. The sign-off run
of run 10 (``--record``) has since written the window figures and 81.93 mW
to ``signoff.csv``.

5. Run 10
=========

``make mbist-final`` on run 10's netlist passes on all eight SRAMs, done
within 5,570 core cycles with status ``001``, and ``make mbist-final-fault``
fails on ``u_dly1`` alone, as on run 08's.
