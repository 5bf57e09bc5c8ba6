# Memory models

These are the simulation models of the three ASAP7 memory macros of Coucal-PCL. They are used by the testbench
(`make bench`, `make bench-depth`, `make bench-faults`) and by the BIST runs on the netlists
(`scripts/bist_gates.sh`). Each macro file (`fakeram7_2048x39.v`, `fakeram_256x128.v`, `fakeram_256x64.v`) keeps
the module name, ports and parameters of the kit model and places one `fault_memory` array inside.

The array behaves as the kit model with a plain write. A write stores the whole word, whereas the kit model ORs
it into the old word. Read data is registered on the rising edge of `clk`, and in a write cycle it is the old
word. While `ce_in` is low the read data is unknown. An unknown `we_in` or `addr_in` on an enabled edge makes the
whole array unknown and prints a `warning: ce_in=1` line, as the kit model does.

## Injecting a fault

Without plusargs every model is fault-free. A fault is selected from the simulator's command line, and every
memory whose instance name matches the given path takes it. The path is compared with the instance name after
backslashes and spaces are removed, so `u_bank1.u_match.u_rule_way0` selects the same memory in the RTL and in
the routed bank netlist, where the name is escaped. A `*` in the path stands for any text. The sign-off
command's gate-level bench renames a partition's memories (`u_bank0.u_u_match.u_rule_way1`), so its bank fault
run selects `u_bank0.*u_rule_way1`.

| Plusarg | Meaning |
| --- | --- |
| `+memory_fault=KIND` | Kind of fault, from the table below |
| `+memory_fault_path=TEXT` | Part of the macro's instance name (`u_source_trie.g_level[2]`), with `*` for any text |
| `+memory_fault_address=N` | Faulty word. For a coupling fault the victim's word, for a decoder fault the word that is decoded wrongly |
| `+memory_fault_bit=N` | Faulty bit, or the victim's bit. Not used by a decoder fault |
| `+memory_fault_address2=N` | For a decoder fault the word that is reached instead, for a coupling fault the aggressor's word |
| `+memory_fault_bit2=N` | The aggressor's bit of a coupling fault |

| Kind | Behaviour |
| --- | --- |
| `stuck0`, `stuck1` | The cell always reads 0 (or 1) |
| `transition_up`, `transition_down` | The cell keeps 0 when 1 is written over it (or keeps 1 when 0 is written) |
| `decoder` | Every access to word N lands on the word given by `+memory_fault_address2`, so word N is never reached |
| `coupling_up_invert`, `coupling_down_invert` | A write that takes the aggressor from 0 to 1 (or from 1 to 0) inverts the victim |
| `coupling_up_0`, `coupling_up_1`, `coupling_down_0`, `coupling_down_1` | The same aggressor transition forces the victim to 0 or 1 |

Every memory that takes the fault prints one line at time zero, for example:

```
memory_fault: injected decoder, word 300 reaches word 1324, in coucal_tb.dut.u_destination_trie.g_level[1].u_memory.u_macro
```

An unknown kind, a missing plusarg, or a word or bit outside the matching memory stops the simulation with
`$fatal`. A path that matches no memory leaves every model fault-free, so both runners below count these lines and
fail a run unless exactly one memory took the fault.

## Fault runs

The fault list is `tests/cases/memory_faults.txt`, one run a line. A line gives the kind, path, word, bit,
second word and second bit (a dash where unused), then the fail bits that BIST must report, as 24-bit hex in the
order of the fail bit table in the Memory BIST section of the Coucal-PCL interface. A run passes when BIST ends
done with exactly these fail bits, STATUS shows BIST_FAIL only when some bit is expected, and exactly one memory
took the fault. Every memory that is not expected to fail must therefore pass.

To run the list on the RTL in Verilator, use:

```
make bench-faults
```

This builds the bench into `build/bench/faults` and runs `+test=bist_fault` once for each line. Each run prints
its verdict, BIST cycle count and the fail bits it read, and make fails if any run fails. You can pass another
list with `FAULTS_CASES=FILE`. A single run is repeated with the `.log.cmd` file beside its log.

To run the list on the routed netlists in Icarus, use:

```
scripts/bist_gates.sh --faults tests/cases/memory_faults.txt OUT TOP_NETLIST BANK_NETLIST
```

The netlists are compiled once, and the runs go `BIST_JOBS` at a time (3 by default), each in its own folder
under OUT. With `--rtl` in place of the netlists the RTL is simulated instead, which takes about 20 s a run. For a
single run, give the plusargs after the netlists, with `+bist_fail=HEX` for the expected fail bits (zero when it
is left out):

```
scripts/bist_gates.sh OUT TOP_NETLIST BANK_NETLIST +memory_fault=stuck0 +memory_fault_path=u_bank0.u_match.u_rule_way1 +memory_fault_address=255 +memory_fault_bit=127 +bist_fail=000200
```

`tests/cases/memory_faults_bad.txt` holds seven lines that must each fail: a wrong fail bit, a path that matches
no memory, a path that matches two memories, a fault that BIST cannot see, an unknown kind, a real fault with no
fail bit expected, and a line without its fail bits. Run it with
`make bench-faults FAULTS_CASES=tests/cases/memory_faults_bad.txt`, which must end with `0 passed, 7 failed` and a
make error.

## Limits

March C- writes all-zero and all-one words, so the aggressor and victim of a coupling fault inside one word are
written together. A fault that forces the victim to the value just written to both (`coupling_up_1` or
`coupling_down_0` within a word) is never seen, which the fourth line of the bad list shows. The runs use
coupling faults between two words.

## Results

The list was run on the RTL of 6473afb with these models and bench (`make bench-faults`, Verilator) and on the
routed netlists of 7cf8de9 (`scripts/bist_gates.sh --faults`, Icarus, three runs at a time of about 15 minutes
each). Every run reported exactly its expected fail bit. BIST took 20,507 cycles in every RTL run and 20,508 in
every netlist run, the same as in a fault-free run, and a fault-free run on the same netlists with these models
passed with no fail bit.

| Line | Kind | Memory | Fail bits | RTL | Netlists |
| --- | --- | --- | --- | --- | --- |
| 1 | `stuck0` | source trie level 1 | 000001 | pass | pass |
| 2 | `stuck1` | destination trie level 4 | 000080 | pass | pass |
| 3 | `transition_up` | source trie level 3 | 000004 | pass | pass |
| 4 | `decoder` | destination trie level 2 | 000020 | pass | pass |
| 5 | `coupling_up_invert` | source trie level 4 | 000008 | pass | pass |
| 6 | `stuck0` | bank 0 way 1 rule memory | 000200 | pass | pass |
| 7 | `stuck1` | bank 1 way 0 rule memory | 001000 | pass | pass |
| 8 | `transition_down` | bank 2 way 1 rule memory | 020000 | pass | pass |
| 9 | `decoder` | bank 3 way 0 rule memory | 100000 | pass | pass |
| 10 | `coupling_down_1` | bank 1 way 1 rule memory | 002000 | pass | pass |
| 11 | `stuck0` | bank 3 way 1 port memory | 800000 | pass | pass |
| 12 | `stuck1` | bank 2 way 0 port memory | 040000 | pass | pass |
| 13 | `transition_up` | bank 0 way 0 port memory | 000400 | pass | pass |
| 14 | `decoder` | bank 1 way 1 port memory | 008000 | pass | pass |
| 15 | `coupling_up_0` | bank 0 way 1 port memory | 000800 | pass | pass |

A copy of the RTL with the bank's `u_mbist.mem_value` held at 0 still passes the ten runs of `make bench`, because
with fault-free memories writing and expecting zeros in every element makes no difference. Eight of the fault runs
fail on it (lines 6 and 8 to 15), since a bank that never writes ones cannot see a cell stuck at 0, a blocked
transition, a decoder fault or these coupling faults. The stuck-at-1 lines and the trie lines still pass.
