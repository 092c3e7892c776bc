eg_tile mutant survivors
========================

The sign-off command's mutation check on the tile left six survivors in the run of
tile sign-off 5: numbers 0, 7, 9 and 10 of the draw 'all' and 98 and 105 of the
draw 'control'. Most directed tile events take random thresholds from the case
generator, and with those thresholds tiles 1 and 3 had no candidates, so no
event had equal candidates in one row or a full list followed by lower ones.

model/gen_cases.py now appends two events a tile with the default configuration
(seed threshold 16, fraction 32), each with ten local maxima in anchor rows 0, 3,
6, 9 and 12, two a row at phi 4t and 4t+2, so that every list depth overflows.
In the first all ten have equal sums and only position orders them, across eta 8;
in the second the sums fall from row to row. The first 46 events and their
expected words are unchanged, and the top cases did not change.

``signoff run signoff/eg_tile.toml --only bench,coverage,mutants``:

=============================  ===========================  ===========================
item                           tile sign-off 5              after the new events
=============================  ===========================  ===========================
bench                          pass, 5 runs                 pass, 5 runs
coverage                       252 of 252 lines,            252 of 252 lines,
                               92 of 92 branches            92 of 92 branches
mutants, draw 'all'            26 of 30, 3 proved           27 of 30, 3 proved
                               equivalent                   equivalent
mutants, draw 'control'        18 of 20                     19 of 20
=============================  ===========================  ===========================

Mutants 0 (phi bit 2 of a list key inverted) and 105 (an empty-entry test stuck
at 1) are now caught by the tile3 run, and by the other runs as well.

Four survivors remain, and none can be told apart at the tile's ports under its
interface rules; the command's proof leaves them undecided, so they stay listed
as survivors:

- 7 (hold_count never reset), 98 (the hold_count decrement condition inverted)
  and 9 (the tile clock gate's enable stuck at 1) only keep the tile's clock on
  in cycles where the design has it off. The gate is off only after the last
  list word of an event has left, or after a reset has discarded the event, and
  in that state an idle edge changes no register that is read without its valid
  bit, while every register without a reset is written again before the next
  event's first valid reaches it. The outputs therefore agree in every cycle as
  long as row_early leads each row_valid by exactly one cycle, as the interface
  requires. The difference is idle clock power, which the top's idle-power
  figure measures.
- 10 (bit 7 of an inverted position key stuck at 1 in the compare of list
  entry 2) can only raise entry 2's key, which decides only between equal sums,
  and then only if the new candidate had a lower eta than the entry. List
  entries come from earlier anchor rows of the same event, because the list is
  cleared between events and rows are inserted in eta order, so that case does
  not arise.

These arguments were checked by simulation only, not proved: a differential
bench on the command's mutated netlist (48 seeds of 60,000 cycles, about 2,060
events and 200 resets a seed, random start state, random data on inputs whose
valid is low, half the seeds with towers of 0 to 2 to force ties) found
mutants 7, 9, 10 and 98 equal to the design in every cycle, while mutant 0
differed in 40 and mutant 105 in 35 of the 48 seeds. That bench is not part of
the repository.
