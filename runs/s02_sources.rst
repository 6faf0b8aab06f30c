==================================================
s02: sign-off checks on the sources, better bench
==================================================

The same checks as s01 on the sources of commit ``f66fe87``, after the bench gained checks for three
of the five survivors of s01, and block control timed headers across streams:

=========  ========  ==================================================================
Check      Verdict   Figures
=========  ========  ==================================================================
lock       PASS
design     PASS      14 of 14 items
bench      PASS      16 of 16 items; tokens_per_cycle 1.0, header_cycles 1,573
coverage   PASS
mutants    PASS      48 of 50 caught, 822 s
=========  ========  ==================================================================

Survivors 96, 99 and 109 of s01 now fail the bench. Two remain:

.. code-block:: text

   survivor 26  (all):     dhe_sram_rf128x64.sv:71  u_hist_ram0.read_issued stuck at 0 in the test_mode bypass
   survivor 110 (control): dhe_sram_sp256x64.sv:36  '~macro_hold' stuck at 1 (u_work_ram1 enable)

Neither can change what the ports show in a mode that the specification allows. The bypass data is
read only while ``test_mode`` is high, when ``scan_out`` is the only way out, and the RTL ties it low
until the chains are stitched, so only scan patterns on the netlist can see survivor 26. The work
RAM's functional enable meets ``macro_hold`` only in the 16 cycles after reset or after a BIST run,
and the sorter, its only user, is idle in both (a monitor in a scratch copy of the bench never saw
the two together). Both stay listed.
