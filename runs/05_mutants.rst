..
   ===========================================================================
   05_mutants.rst    First mutant run and the offset-write mismatch
   ===========================================================================

######################
Run 05: first mutants
######################

1. Cause and fix
================

The first ``signoff run --only mutants`` stopped before drawing a mutant::

    error run: with no mutant on, run test=workload of camden_tb does not pass
    on the RTL as Yosys reads it: BENCH FAIL workload: channel 5 symbol 1 soft
    bits 63a4, expected 6384

With the bench set to keep going there were 145 failures, all small errors
in soft bits. Reading the design with the same options while keeping the
hierarchy, and swapping the Yosys modules into the RTL build half at a time,
narrowed the fault to ``lane_seq``. Its registers were then compared with
the RTL's at every clock, and the first difference was the delay field of
antenna 2. The line ``delays[6*tag_antenna +: 6] <= ...`` is read by Yosys
as a mask and a select at a negative offset, and Verilator evaluates that
select as zero. The delays of antennas 1 to 3 were lost, so every channel
whose reference was not antenna 0 was combined without alignment. The line
now writes each field under its own compare at a fixed offset (commit
5154cd2). The bench figures are the same before and after.

2. Result
=========

The run at commit 5154cd2 took 128 s. The results are below.

===========  ======  ======  ========
Draw         Caught  Bar     Verdict
===========  ======  ======  ========
All modules  23/30   26/30   open
Control      17/20   14/20   pass
===========  ======  ======  ========

Three mutants of the first draw were proved equivalent and replaced. The
survivors are listed below, and each one needs a better test.

============================  ===============================================
Place                         Mutant
============================  ===============================================
``camden_clock_mux.v:12``     ``u_restart_core_sync.u_bypass.clk1`` stuck at 0
``cordic_phase.v:58``         Bit 2 of an angle constant inverted
``link_fifo.v:53``            ``u_link_rx.u_fifo.write_full`` stuck at 0
``lane_array.v:154``          ``read_im[7]`` stuck at 1
``weight_bank.v:66``          ``wb_valid`` stuck at 1 in the gate of channel 5
``camden_sram_512x32.v:34``   ``~test_mode`` stuck at 1
``lane_seq.v:829``            ``delays`` never reset
``mbist_collar.v:52``         ``access_q`` inverted (control draw)
``snap_ctl.v:289``            Mark gate enable of channel 1, antenna 3, inverted (control)
``mbist.v:161``               ``element == ELEMENT_UP_R0`` stuck at 0 (control)
============================  ===============================================

The reset bypass and the SRAM hold-off act only in test mode, which no bench
run exercises beyond the TAP. The receive FIFO cannot fill while the host
keeps to its credit, so ``write_full`` is seen only when the host breaks the
protocol. Those three want test-mode and protocol-violation runs. The item
stands in the bench's pending list until the tests are added.
