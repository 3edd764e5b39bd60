First mutant run of the top
===========================

Once all eight bench runs passed at both levels, we ran sign-off's mutant
check on the top (``--only mutants -j 8``, 12 minutes). It draws 30 mutants
over all modules and 20 more in control logic, and the bench catches 23 of the
30 (76.7%, the bar is 85%) and 13 of the 20 (65%, the bar is 70%). The excerpt
is ``signoff/nbic_top-mutants-first.txt``.

The survivors fall into three groups:

- Logic in tiles that the bench does not compare bit for bit. The workload
  run compares the first 256 outputs of every chain and a checksum over 3,000
  pairs, but the meters, the depth float and the coefficient set of tiles 3 to
  6 are read only through their effect on samples that no run reads back
  (survivors 2, 10, 17, 18, 94, 109). A depth read of every tile, and a
  comparison of every chain's output over a tracking load, would catch them.
- Control that no run drives to the mutated value: the monitor's drain count
  after a burst abort (90), the allocator's margin compare and refusal count
  (13, 102), and the March engines' element and address steps on a stuck bit
  late in an element (95, 107).
- Paths that only show under one tile bus grant pattern (6) or one capture
  write enable (4).

Nothing was changed in the design for these. The next bench work answers them
with better tests, and the check stands in ``signoff/pending`` until then.
