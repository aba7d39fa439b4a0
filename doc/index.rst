Illimani-LLC slice data array
=============================

``llc_data`` is the data array of one last-level cache slice. It holds 128 KB
in four banks of 512 lines, with a parity bit for every 16 data bits, and
protects every dirty line with a per-group XOR kept in a central store. A
parity error in a dirty line is corrected from the store and the rest of its
group, and an error in a clean line is reported for a refetch. The block is
built in ASAP7 for a core clock of 1.125 GHz and is placed 64 times in the
processor.

.. toctree::
   :maxdepth: 2

   specification
   interface
   microarchitecture
   budgets
   models
   flow
   backend
   test
   integration
   bus_table
   design_review
