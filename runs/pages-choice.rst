Page count at the first synthesis
=================================

The page count moves the partition's size the most, so we synthesized the
partition at each allowed value with the project's flow
(``make synth-evb_group PAGES=N``) on the same RTL and took the one nearest the
planned 16,000 cells. The counts are from ``reports/synth_cells.txt`` of each
build folder.

.. list-table::
   :header-rows: 1

   * - PAGES
     - Lines a page
     - Cells
     - Cells, buffers and ties aside
     - Flip-flops
     - Clock gates
   * - 64
     - 16
     - 16,713
     - 15,213
     - 2,985
     - 95
   * - 128
     - 8
     - 19,146
     - 17,433
     - 3,592
     - 159
   * - 256
     - 4
     - 24,534
     - 22,409
     - 4,903
     - 287

PAGES = 64 comes nearest 16,000 by either count, so it is the RTL default and
the top does not override it. The link table and the free list shrink with it,
which is most of the difference. Rates do not depend on the page count, and the
partition bench's workload run gives the same three figures at 64 as at 128.
The cost is capacity for short fragments: every fragment starts on a fresh
page, so at most 64 fragments can be stored in a partition at once, against 128
at the planned value.
