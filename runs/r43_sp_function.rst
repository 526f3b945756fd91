Run 43: the single-port weight store, its patch and its bench
=============================================================

Release 1.6 replaces the sixteen two-port SRAMs of release 1.5 with eight
single-port ones, ``RM_IHPSG13_1P_256x64_c2_bm_bist``, two elements each.
The changes are one patch, ``singleport/single_port.patch``, applied after
release 1.5's (``make sp-src``). The tile's RTL is not touched.

The patch
---------

=========================  ==================================================  ==================================================
File                       Change                                              Reason
=========================  ==================================================  ==================================================
``dbf_weight_ram.sv``      wraps the single-port SRAM: one enable, a write     one port serves the pipeline and the control port
                           that drives its element's half through the bit
                           mask, both halves of the data, a 64-bit output
``dbf_weight_channel.sv``  one SRAM a channel; a waiting register (access,     the pipeline's read takes the port when it is due,
                           half, address, data) served in the first cycle      and reads of one SRAM are never in adjacent
                           without a pipeline read; the capture register       cycles, so an access waits at most one cycle; the
                           loads in the cycle after a control read; a stop     SRAM's output follows every access
                           at elaboration unless ``LANES`` is 1
``dbf_ctrl_core.sv``       two states after a write's issue and one after a    the acknowledge must follow the SRAM cycle, so
                           read's                                              that a later ``SWAP`` cannot overtake a write,
                                                                               and the read chain must hold the word after a wait
``dbf_slice_tb.sv``        probes of the SRAM pins, assertions, and the run    the plan's cases for the single-port store
                           ``test=single_port``
``dbf_slice_probes.sv``    binds probes to each channel's SRAM and to the      sign-off's bench may not reach inside the slice
                           control block, for the project's own runs
=========================  ==================================================  ==================================================

The word map keeps release 1.5's address: element 2m's two beams in bits
[31:0] and element 2m+1's in [63:32], so the pin registers and the half
selection are unchanged, and the first synthesis keeps the flip-flop count
(run 44). At two lanes the patched slice stops at elaboration (``make
sp-lanes2-stop``).

The bench
---------

The slice bench probes every SRAM's pins and the control block's issue of
a weight access, and asserts in every run that:

- no SRAM is read by the pipeline in two adjacent cycles;
- each issued control access reaches its SRAM exactly once, one or two
  edges after its issue and two only behind a pipeline read, with its
  address, its data in both halves and the mask on exactly its element's
  bits;
- the SRAM sees no access that is neither a scheduled read nor an issued
  control access;
- a write is acknowledged only after its SRAM cycle, and a read returns its
  SRAM's word.

``test=single_port`` repeats the model's case ``mixed`` 40 times at 16 and
at 17 cycles' spacing while control writes and reads are timed to meet a
pipeline read in every slot of a vector, writes both halves of a word in
each SRAM, swaps right after a write, lands a write at each cycle around a
swap, and applies a core reset and a control reset of minimum length at
each cycle of a weight write in traffic:

=========================================  ==============================
Case                                       Result
=========================================  ==============================
Slots met at 16 cycles' spacing            0 to 15, 22 waited, 18 not
Slots met at 17 cycles' spacing            0 to 16, 21 waited, 21 not
Write then ``SWAP``                        written 28 to 42 edges before
                                           the new bank's first read
Writes around a swap                       6 refused, 2 waited for the
                                           old bank's last read, 7 not
Core reset during a write                  3 met waiting, 6 just issued,
                                           all served once
Control reset during a write               2 met waiting, 4 just issued,
                                           6 dropped; 18 writes took
                                           effect, 14 none
=========================================  ==============================

Sign-off allows twelve runs, so ``test=single_port`` runs chained after
``test=both_resets``. Sign-off's bench may not reach inside the slice, so
the probes stand in a file of their own, ``tb/dbf_slice_probes.sv``, which
binds them to the weight channel and the control block. The project's own
runs (``make sp-bench``, ``make sp-bench-sim``) build the bench with it and
fail unless every run judged the SRAM pins; sign-off builds it without and
judges the ports alone. Verilator 5.046 with line coverage could not build
the bench while the main block released the resets in a fork, so each reset
is released in a block of its own.

Faults
------

Each assertion was seen to fail on a scratch copy of the RTL with one fault,
with the final bench and its probes in the design file's twelve runs; the
copies were not kept.

==========================================  ========================================================
Fault                                       Runs that failed
==========================================  ========================================================
Control access in a pipeline read's cycle   workload, swap, both_resets then single_port, random,
                                            cancel
Write acknowledged without waiting for a    swap, both_resets then single_port, random
busy bank
Mask over both halves                       every run
SRAM read in every cycle                    every run
Waiting access forgotten                    workload, swap, both_resets then single_port, random,
                                            cancel
Access never cleared after service          every run
Read chain takes the other half             swap, core_reset, ctrl_reset, both_resets then
                                            single_port, registers, random, cancel
Bank-busy rule removed                      both_resets then single_port, random
==========================================  ========================================================

An acknowledge raised on entering the write's wait is not seen at the port:
the acknowledge's two-stage crossing takes longer than the wait.

Results
-------

``make sp-bench``: the twelve runs pass with the probes, each under 2.1 s.
``make sp-bench-sim``: the same in four states, each under 3.3 s. Sign-off
of ``dbf_slice_sp`` (``--only lock,design,bench,coverage,mutants``): lines
and branches 100% covered, mutants 29 of 30 and 19 of 20 caught. The
survivors are 16, a bit of the feeder's bank-busy countdown, and 92, bit 21
of ``ACCEPTED``, release 1.5's survivors 16 and 93 in the unchanged feeder.
Mutant 16 was also put into a scratch copy and run with the probes: every
run passed, as run 40 found, because it changes the busy flag only while no
write can reach that bank.
