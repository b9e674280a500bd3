Mutants of the first passing bench
==================================

Once all twelve bench runs passed, sign-off's mutant check was run on the RTL at NUM_BEAMS 12 (about 9 minutes at 8 jobs). It caught 21 of 30 in the general draw, against a bar of 26, and passed the control draw. The survivors showed checks that only looked one way or not at all: ulN_ready was checked not to fall too early but never to fall in time (CELL_RESERVE 12 made 8 survived), a corrected table word was never seen to be written back by the scrubber, the scrub interval was never timed, and node 12's registers were never read back after writes to their neighbours.

The bench now bounds ulN_ready from both sides (high at 492 cells held, low from the 493rd, and low from exactly the 913th descriptor of 1008), scrubs sixteen single errors and checks each entry clean afterwards, times one scrub pass of 512 steps at interval 32, reads back every node-12 register after a write to each, runs the ring against a half-rate core clock, and holds downlink data, valid and sof to their window around dlN_clk.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Bar
   * - General
     - 21 of 30
     - 29 of 30
     - 26
   * - Control
     - 15 of 20
     - 18 of 20
     - 14

The two draws differ slightly, because the queue manager changed between the runs. The remaining survivors are listed in the verification document with the reason each is not seen at the pins. One is the test-mode input of a reset multiplexer, which no bench run reaches because the bench never sets test_mode. The others are a reset of a capture register whose value is used only with a reset valid bit, and a partial-cell count behind an abort word that the receiver always sends first. A fairness difference between two channels serving one beam also survives, because the interface does not state how copies are shared.

Line coverage is 98.4% and branch coverage 96.5% over the twelve runs.
