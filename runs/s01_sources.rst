===================================
s01: sign-off checks on the sources
===================================

``signoff run signoff/dhe.toml`` with ``--only`` on the sources of commit ``d95fe97`` and later (the RTL
is unchanged since):

=========  ========  ==================================================================
Check      Verdict   Figures
=========  ========  ==================================================================
lock       PASS
design     PASS      14 of 14 items
bench      PASS      tokens_per_cycle 1.0, header_cycles 1,573 at sort width 6
coverage   PASS      lines 99.5%, branches 99.0%
mutants    PASS      45 of 50 caught, 864 s
=========  ========  ==================================================================

The five survivors:

.. code-block:: text

   survivor 26  (all):     dhe_sram_rf128x64.sv:71  u_hist_ram0.read_issued stuck at 0 in the test_mode bypass
   survivor 96  (control): dhe_ingest.sv:303        'slot != 3'd0' stuck at 1 (word_valid)
   survivor 99  (control): dhe_packer.sv:257        'queue_count != 4'd0 || merged_valid' stuck at 0 (busy)
   survivor 109 (control): dhe_block_ctrl.sv:105    'entry_age[index] != 12'hFFF' stuck at 0
   survivor 110 (control): dhe_sram_sp256x64.sv:36  '~macro_hold' stuck at 1 (u_work_ram1 enable)

Each is a weakness of the bench and is listed in the README until a test catches it.

The bench at sort width 8 (an earlier run) gave a header time of 1,582 cycles. The assertion of the
16-cycle select hold in the SRAM wrappers was seen to fail when the BIST hold was cut to six cycles
in a copy of the RTL.
