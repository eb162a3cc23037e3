tbu_port first synthesis
========================

The first synthesis of the partition RTL ran through the stock flow's
``make synth`` with ``flow/tbu_port/config.mk`` (``make synth-port``): slow
corner, ``ASAP7_USE_VT = LVT RVT SLVT``, an empty ``ADDER_MAP_FILE``,
``SYNTH_ARGS = -noabc``, the speed script (``ABC_AREA = 0``), flat, MISS_DEPTH
16, one thread. Two variants then ran on the same settings otherwise, each in a
work folder of its own.

.. code-block:: none

   synthesis 81.86 s, 507676 kB
      36735 8.54E+03 cells
       5905 1.72E+03   DFFHQNx1_ASAP7_75t_L
          9    2.493   ICGx2_ASAP7_75t_R
   Chip area for module '\tbu_port': 8538.305560

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Flops
     - Area (um2)
     - SLVT
     - Time
   * - flat, speed script (chosen)
     - 36,735
     - 5,905
     - 8,538
     - 19.0%
     - 82 s
   * - flat, ``ABC_AREA = 1``
     - 42,822
     - 5,905
     - 8,829
     - 16.3%
     - 69 s
   * - hierarchical, ``SYNTH_MINIMUM_KEEP_SIZE = 0``
     - 42,406
     - 5,930
     - 8,886
     - 27.7%
     - 77 s

Cells count the five macros and the nine clock gates. The area is Liberty area
and holds 3,718 um2 of macros (their LEF area is 3,814 um2). The variants ran
on RTL a few minutes newer than the first run, while the RTL was still being
written, so they compare within a few per cent only.

The flat run with the speed script is the smallest, and it met timing after
placement (see the placement record), so it stays. ``ABC_AREA = 1`` adds 17% of
cells for no need at this period. Hierarchical synthesis keeps every module
boundary, adds 4% of area and raises the SLVT share to 27.7%, near the cap of 32%. The floorplan needs only the macro wrapper names,
which flat synthesis keeps in the instance paths (``u_tag_ram.u_macro``,
``u_data_ram.u_macro``, ``u_s1_table.u_macro``, ``u_key_table.u_macro``,
``u_s2_table.u_macro``). The clock gates stay as the RTL's
``ICGx2_ASAP7_75t_R``, because the platform's dont-use list binds only the
mappers, and no DFFHQx4 is left with it on make's command line.

The partition is 1.5 times the plan's estimate of 24,000 cells and 1.4 times
its 3,400 um2 of cells, and has 5,905 flops against 4,700. The outline that
follows from it (127 um square) is over the 116 x 119 um that the 500 x 250 um
top allows, so the top takes 550 x 275 um. MISS_DEPTH 16 was not changed here.
``ABC_AREA = 1`` was then run once more on the RTL of the last placement run,
through placement and timing, beside the chosen settings on the same RTL:

.. list-table::
   :header-rows: 1

   * - Run
     - Synthesized cells
     - Area after placement (um2)
     - WNS (ps)
     - TNS (ps)
     - Place time
   * - speed script (chosen)
     - 36,485
     - 9,106
     - -9.2
     - -68.3
     - 338 s
   * - ``ABC_AREA = 1``
     - 41,884
     - 9,374
     - -28.5
     - -234.5
     - 475 s

The area script is worse on every count here. Placement timing of the
hierarchical netlist was not run.
