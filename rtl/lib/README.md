# Shared RTL library

This library holds the cells that every unit of the coincidence processor builds on: triplicated registers and voters, the reset synchronizer, clock-domain crossings with a common reset handshake, inferred block RAMs and the SECDED codes. All modules are synthesizable SystemVerilog for `read_slang` and `synth_ecp5` and lint clean under `verilator --lint-only -Wall`.

| Module | Parameters | Use |
|---|---|---|
| `tmr_reg` | `WIDTH`, `RESET_VALUE` | Control register with three copies and three voters |
| `tmr_vote` | `WIDTH` | Kept majority voter for consumers that vote locally |
| `tmr_lutram` | `WIDTH`, `DEPTH`, `WRITE_STAGE` | Shallow memory with three LUT RAM copies read through one voter |
| `tmr_delay` | `WIDTH`, `STAGES` | Data delay line in three chains, voted at the last stage |
| `tmr_reset_sync` | `STAGES` | Reset synchronizer, asserted at power-up and asynchronously, released after `STAGES` clocks (3 by default) |
| `cdc_sync_bits` | `WIDTH` | Triplicated two-flop synchronizer for slow levels and Gray codes, cleared by a synchronous `reset` |
| `cdc_fifo` | `WIDTH`, `ADDR_BITS`, `BINARY_POINTER`, `OUTPUT_REGISTER`, `SHARED_BRIDGE`, `COUNT_DISCARDS` | Asynchronous first-word-fall-through FIFO |
| `cdc_handshake` | `WIDTH`, `ANSWER_WIDTH` | One request word across, one answer word back (the PAUSE crossing of `pause_detect`) |
| `cdc_pulse` | `WIDTH` | `WIDTH` pulse channels across on one reset handshake, each with a ready flag |
| `reg_bridge` | `ADDR_BITS`, `TIMEOUT`, `ANSWER_LIMIT` | Register access from sys_clk into another domain (not used by the image) |
| `cdc_reset_bridge` | | Reset handshake used inside every crossing, or shared by FIFOs on the same two resets |
| `sdp_ram` | `WIDTH`, `ADDR_BITS` | One write port, one registered read port, two clocks |
| `tdp_ram` | `WIDTH`, `ADDR_BITS` | Two read-first read/write ports on one clock |
| `secded_encode`, `secded_decode` | `K`, `R` | Hsiao SECDED for (36, 29), (56, 48) and (64, 56) |
| `secded_pkg` | | Generated code functions, see below |

## Synthesis

Define `SYNTHESIS` and read `flow/lut4_blackbox.v` as a library file. Each voter bit is then one LUT4 instance, and the three voters of a `tmr_reg` have their inputs wired in rotated order, so synthesis cannot merge them even in a flat netlist. When `enable` is tied high, the copies reload from one next state and voters 1 and 2 read nothing, so synthesis removes them. The copies carry `keep` and always survive. The whole image is synthesized unit by unit with `flow/synth_units.py`, which reads the design with `--best-effort-hierarchy` only to find the unit instances and flattens each unit. A typical script for one unit is:

```
read_slang -D SYNTHESIS -v $(yosys-config --datdir)/ecp5/cells_bb.v -v flow/lut4_blackbox.v <files> --top <top>
synth_ecp5 -top <top> -nowidelut -json <netlist>
python3 scripts/check_tmr.py <netlist>
```

`scripts/check_tmr.py` fails the build when a triplicated register or memory lost a copy or a voter. It flattens the netlist itself, finds every group of nets named `copy0`, `copy1`, `copy2` (registers), `chain0`, `chain1`, `chain2` (synchronizer pipelines) or `stage0`, `stage1`, `stage2` (LUT RAM write stages), and checks that each bit has three distinct flip-flops, that enough distinct cells read all three copies of a register bit (three, or one where the copies reload from one next state) and nothing else reads a copy, that each pipeline ends in a voter, and that each write stage feeds only its own LUT RAM copy and the forwarding voter. It also finds the LUT RAM cells (`TRELLIS_DPR16X4`) named `copy0_ram`, `copy1_ram` and `copy2_ram` of every `tmr_lutram`, and checks that the three copies have the same cells, that a voter reads every read bit of all three and that nothing else reads a copy. It prints one line per instance path. `tests/cases/tmr/run.sh` shows it pass on the library and fail on a register read past its voter, on a copy of `tmr_reg` without keep attributes, on a `tmr_lutram` that keeps only two copies (case `ram_two_copies`) on a `tmr_delay` whose voter reads chain 0 twice (case `delay_chain0_twice`) and on a `tmr_lutram` whose write stages lost their keep attributes and were merged into one (case `ram_stage_merged`).

## Triplicated registers

`tmr_reg` holds three copies. Each copy loads `d` when `enable` is high and otherwise reloads the output of its own voter, so a single upset in any copy is outvoted at once and repaired on the next clock. `reset` is synchronous and active high and loads `RESET_VALUE`. The copies also start at `RESET_VALUE`, which is where ECP5 flip-flops come up after configuration, so simulation and device agree before the first reset. `q` is the output of voter 0.

After synthesis and after nextpnr packing the cells can be found by name and attribute.

| Cell | Name | Attribute |
|---|---|---|
| Copy flip-flops | `<path>.copy<i>_TRELLIS_FF_Q[_n]` | `tmr_copy` = i, `keep` |
| Voter LUTs | `<path>.voter<i>.g_bit[<bit>].majority` | |
| Pipeline flip-flops (synchronizers, delay lines) | `<path>.chain<i>_TRELLIS_FF_Q[_n]` | `tmr_copy` = i, `keep` |
| Pipeline voter | `<path>.voter.g_bit[<bit>].majority` | |

The suffix `_n` is given by Yosys and does not follow the bit index, so a placement script should follow the `Q` net (`<path>.copy<i>[bit]`) to the cell.

A bit with a load enable costs 6 LUT4 and 3 flip-flops (see `runs/unit-costs.md`). When `enable` is tied high, the load multiplexers vanish, voters 1 and 2 are removed, and the bit costs 1 LUT4 and 3 flip-flops besides the next-state logic built from `q`.

`tmr_lutram` keeps each copy of a shallow memory in its own LUT RAM (`copy0_ram`, `copy1_ram`, `copy2_ram`, each with `tmr_copy` = i), so the copies share no cell and a placement constraint can keep them apart like those of a `tmr_reg`. Every write goes to all three copies, and the read is combinational through one `tmr_vote`. The memory does not repair itself, so the user must write every word back from the voted read often enough. The link sides do this for the lane latencies, the training scan records and the `LANE_ERRORS` counts, each at least every 16 word cycles.

With `WRITE_STAGE` set, the write (enable, address and data) is first registered in three kept stages (`stage0`, `stage1`, `stage2`, each with `tmr_copy` = i), and each stage writes its own copy one cycle later. A voter reads the three stages, and a read of the staged address returns the staged word, so the memory reads exactly as one without the stage. Use it when the write logic comes from far away, as the reset and the host turn of the mark check do. An upset in a stage reaches only its own copy and is outvoted on the read. The stage adds one multiplexer level to the read and costs `3 * (1 + address bits + WIDTH)` flip-flops.

`tmr_reset_sync` and `cdc_sync_bits` are pipelines. Their three chains are not fed back, so an upset is flushed out within the chain length and is outvoted meanwhile. Only the last stage is voted.

`tmr_delay` holds data words for `STAGES` clocks in three such chains (`chain0` to `chain2`, each `STAGES` x `WIDTH` bits) and votes the last stage. It has no reset and no hold, so every word leaves after exactly `STAGES` clocks and an upset in one chain is gone by then. A voter at every stage would cost one LUT4 a bit and stage and would mask no single upset more, so a bit costs `2 x STAGES` flip-flops more than a plain delay line and one LUT4. The sector store holds the epochs of a search read in it. The netlist check and the upset testbench treat the chains like those of `cdc_sync_bits`.

## Clock crossings

Every crossing (`cdc_fifo`, `cdc_handshake`, `cdc_pulse` and so `reg_bridge`) contains a `cdc_reset_bridge`. A FIFO built with `SHARED_BRIDGE` takes this handshake from a bridge outside it, as the eight sector FIFOs of a link side do. A reset of either side alone takes both sides through one reset round, in which each side clears its pointers or toggles only while the other side is held. Each side shows the other a step count (mod 4, Gray coded) that only moves forward, so a delayed view of the far side can never be mistaken for an earlier round. Each side becomes active only after it has seen the other side leave the round, so both sides restart from the same empty state, and no word or request is replayed or duplicated. Words held in the FIFO at the reset are discarded.

Each side follows these rules:

- The local port is closed (`wr_ready`, `src_ready`, `rd_valid`, `dst_valid` low) in the cycle its own reset is sampled and as long as it lasts.
- The far port closes within the synchronizer delay, one clock of the side being reset plus three clocks of the other side.
- Both ports stay closed until the round ends, within about six clocks of each side after the last reset is released.
- A reset held on one side keeps both ports closed until it is released.

The step counts and synchronizers start from their power-up values (the reset value of each `tmr_reg`, zero in `cdc_sync_bits`), which the device also has after configuration. A four-state simulation therefore shows no unknown value in a crossing even before the first reset.

The following paths cross clock domains. They carry no timing constraint in nextpnr, so their routed delays must be read from the report and kept below the shorter period of the two clocks, which `flow/crossings.py` checks on every routed seed. One destination period is not enough when the source is faster, because two bits of a Gray pointer that step one source cycle apart could then reach the same destination edge.

| Path | From | To |
|---|---|---|
| Gray pointers and handshake states | voter outputs in the source domain | `<path>.chain<i>` first stage |
| Request word | `<crossing>.g_request_group[<n>].request_word_reg` voter 0 | user logic sampling `dst_data` at `dst_valid` |
| Answer word | `<crossing>.answer_word_reg` voter 0 | user logic sampling `src_answer` at `src_answer_valid` |
| Discard count | `<fifo>.gen_discards.discard_word_reg` voter 0 | `<fifo>.gen_discards.discard_seen_reg` |

The request and answer words and the discard count are held stable for at least two destination clocks before they are used.

The image reaches its register targets through `register_bridge` in `rtl/net`, which keeps one access tracker for all four domains and one small crossing per domain, built from `cdc_reset_bridge` and `cdc_sync_bits`. It copies the request word and its parity, when the access starts, into one set of plain registers for all domains, which no reset clears, because a `sys` reset clears the protocol's word while a target may still be taking it. The request and answer words are checked by parity, and their paths also cross domains:

| Path | From | To |
|---|---|---|
| Request word | `network.bridge.request_write`, `request_address`, `request_wdata`, copied when the access starts | target logic at `target_valid`, and `network.bridge.g_domain[<n>].request_intact` |
| Request parity | `network.bridge.request_parity`, copied with the word | `network.bridge.g_domain[<n>].request_intact` |
| Answer word | `network.bridge.g_domain[<n>].held_answer` | `network.bridge.response_word` |

### cdc_fifo

| Port | Direction | Domain | Meaning |
|---|---|---|---|
| `wr_valid`, `wr_ready`, `wr_data` | in, out, in | `wr_clk` | Write transfer when both are high |
| `rd_valid`, `rd_ready`, `rd_data` | out, in, out | `rd_clk` | First word falls through, transfer when both are high |
| `wr_reset`, `rd_reset` | in | own clock | Synchronous, active high |
| `wr_active`, `rd_active` | out | own clock | Side is out of the reset handshake |
| `shared_wr_active`, `shared_wr_clear`, `shared_rd_active`, `shared_rd_clear` | in | own clock | Handshake from an outside `cdc_reset_bridge`, used only with `SHARED_BRIDGE` |
| `rd_taken` | in | `rd_clk` | A word has left the user's own stages behind the read port, used only with `COUNT_DISCARDS` |
| `wr_discard_valid`, `wr_discard_count` | out | `wr_clk` | One-cycle count of the words that a read-side reset discarded, only with `COUNT_DISCARDS` |

`ADDR_BITS` must be at least 2. Without `OUTPUT_REGISTER` the FIFO holds `2**ADDR_BITS` words in RAM plus one in the RAM output register. A 512-deep FIFO infers block RAM, and a FIFO with `ADDR_BITS` of 5 or less infers LUT RAM. A word wider than 36 bits needs two DP16KD, so a 56-bit or 64-bit FIFO uses two blocks at any depth.

Every pointer is a `tmr_reg` that loads each cycle. With `BINARY_POINTER` set (the default) each side also keeps a binary copy for the RAM address and the increment, which keeps the Gray decode out of the increment path above about 125 MHz. Without it, the binary address is decoded from the Gray pointer. With `OUTPUT_REGISTER` the FIFO instantiates PDPW16KD blocks with `REGMODE` "OUTREG", so it holds `2**ADDR_BITS` words plus two in the block, and `ADDR_BITS` must be at most 9. The simulation model has the same two output stages. With `SHARED_BRIDGE` the FIFO takes its handshake from the `shared_*` ports, driven by one `cdc_reset_bridge` for FIFOs on the same two resets.

With `COUNT_DISCARDS` the FIFO counts the words that a reset of the read side discards. The read side counts the words its user has taken (`rd_taken`) since the last round, and when it clears in a round that its own reset caused or joined, it holds the write pointer it sees less that count. The write side takes the count when it clears and shows it for one cycle. The count therefore covers the words in the array and the output stages and the words still held in the user's own stages, which the user must empty whenever `rd_active` is low, so that every word it passes on was read in the current round. A round caused by the write side alone counts 0. To close the write side while the read clock may be stopped, give `wr_reset` the read domain's reset source, synchronized into `wr_clk`. The round then starts at once and ends only when both resets have been released.

The RAM enables do not wait for the reset handshake, because the array is placed far from the pointer logic. The RAM is written whenever `wr_valid` is high and the FIFO is not full, which only ever overwrites the free slot that the next push writes again. The output register is reloaded whenever it holds no valid word or its word is taken, and with `OUTPUT_REGISTER` the array output stage moves on into it under the same rule. `rd_data` is therefore defined only while `rd_valid` is high.

### cdc_handshake and cdc_pulse

`src_ready` is high when the crossing is active and no request is outstanding. A request accepted with `src_valid` appears once at the destination as a one-cycle `dst_valid` with `dst_data`. The destination answers with a one-cycle `dst_answer_valid` (in the same cycle as `dst_valid` or later), and `src_answer_valid` then pulses once with `src_answer`. A `dst_answer_valid` without an outstanding request is ignored. `dst_open` is high while the destination side is out of its reset round.

`dst_data` is held from `dst_valid` until the answer has returned to the source, so the destination can still read it in the cycle of `dst_answer_valid`. While no request is outstanding, the request word follows `src_data` and `dst_data` changes with it. Its load enable is a register (`src_idle`), one copy for every group of about 16 bits, so the accept decode never drives the wide word. `src_answer` is held until the next answer is taken at the destination.

`cdc_pulse` has `WIDTH` channels (one by default) that share one reset handshake, and each channel keeps its own toggle, synchronizers, waiting count and done flag. A channel passes one pulse per round trip (about three clocks of each side). Pulses that arrive while one is in flight are counted, up to three, and sent in turn. `src_ready[i]` is high while the crossing is active and fewer than three pulses wait on channel `i`. A `src_pulse[i]` while `src_ready[i]` is low is dropped, which only happens in reset or when pulses keep coming faster than one per round trip. Pulses still waiting when a reset round starts are discarded with the rest of the crossing state.

### reg_bridge

The image does not use `reg_bridge`, which stays in the library with its testbench. It uses one `cdc_handshake` (`core.network.pause.crossing`), which carries a received PAUSE frame from `rx_clk` to `sys_clk`.

| Port | Direction | Domain | Meaning |
|---|---|---|---|
| `req_valid`, `req_write`, `req_address`, `req_wdata` | in | `sys_clk` | Access request, sampled when `req_valid` is high and no access is outstanding. A request is taken from the cycle after `resp_valid`; one in the cycle of `resp_valid` is ignored |
| `resp_valid`, `resp_rdata`, `resp_busy` | out | `sys_clk` | One-cycle answer. `resp_rdata` is `target_rdata` of the completion, for a write too, and zero when busy |
| `target_valid`, `target_write`, `target_address`, `target_wdata` | out | `target_clk` | One-cycle access in the target domain |
| `target_done`, `target_rdata` | in | `target_clk` | One-cycle completion, also for writes |

One access is outstanding at a time, and `req_valid` is ignored until `resp_valid` has been given. If the crossing is not active when the request arrives, it is not sent, and the access is answered busy after `TIMEOUT` cycles. A sent access that gets no answer within `TIMEOUT` cycles is answered busy and the source side of the crossing is reset one cycle later. The target side keeps count of the access it was given and has not answered. When the reset round reaches it with that access still owed, it stays in the round until the target answers or until `ANSWER_LIMIT` target cycles (16 `TIMEOUT` by default) have passed since the access, and the late answer is absorbed there. Every request in the meantime is not sent and is answered busy, so a late answer is never taken for a newer request. A target must answer within `TIMEOUT` (64 sys_clk cycles by default), less the round trip of about three clocks of each side, to be answered normally, and within `ANSWER_LIMIT` of its own cycles or never. A target reset clears the owed access.

A busy answer means that the outcome is unknown, and the host must treat a busy write as possibly done. There are two cases in which a busy access is carried out:

- The target clock runs but the target answers after the timeout. The access was carried out before the busy answer.
- The target clock stopped after the first synchronizer stage had sampled the request toggle, and before the clock edge that takes the access (two target clocks in all). The clock then stayed stopped past the timeout. The access is taken on the first or second target clock edge after the clock restarts, long after the busy answer.

The second case cannot be removed inside the crossing. The target side hears of the abort only through its own clock edges, so whatever it had decided before its clock stopped is carried out on the next edge. The abort does reach the target side before any later request, so such a late access is never answered and never taken for a newer one. In the bridge testbench, with the target clock stopped for 50 ns to 3 us about once in 60 accesses, up to two of about 3,000 accesses per run were carried out after their busy answer.

Two further runs of the bridge testbench, `late_stopped` and `late_running`, put both clocks at 100 MHz and have the target answer each of their reads 30 target cycles after it arrives. In `late_stopped` the target clock stops one target cycle after the read arrives, for 1 to 3 us, and in `late_running` the target answers 12 to 34 cycles after the timeout. The next read is sent as soon as the crossing is active again, so the late answer arrives while that read is outstanding. A read answered with any data but its own fails the run, and so does a run in which fewer than a quarter of the late answers met a newer read.

`register_bridge` (`rtl/net`), which the image uses instead, answers busy only for an access that is never carried out. It has no timeout and waits for the target's answer or for the end of a reset round that the target enters only after it has answered every access it saw (specification, "Register protocol").

## Block RAM

`sdp_ram` reads with a one-cycle registered output and an enable, and holds its output while `rd_enable` is low. A 512 x 36 instance maps to exactly one DP16KD in its 36-bit mode.

`tdp_ram` has two read/write ports on one clock, each read-first. A 1024 x 18 instance maps to one DP16KD with both ports in READBEFOREWRITE mode, and a 512 x 36 instance needs two, because a DP16KD port is at most 18 bits wide in true dual-port mode. A port reading the word that the other port writes in the same cycle gets an unknown value, which the model shows as `x`. Both ports writing one word in one cycle leave it undefined in hardware.

## SECDED

The codes are Hsiao codes with `K` data bits and `R` check bits. Data column `j` of the parity-check matrix is the `j`-th `R`-bit vector of weight 3 in increasing numerical order, and check bit `i` has the unit vector with bit `i` set. Check bit `i` is the XOR of the data bits whose column has bit `i` set. The codeword is `{check[R-1:0], data[K-1:0]}`.

The decoder recomputes the check bits and XORs them with the stored ones. A zero syndrome is clean. A syndrome equal to a data column flips that data bit, and a syndrome of weight 1 is a check-bit error with good data. Both raise `corrected`. Every other non-zero syndrome raises `uncorrectable`.

| Size | `K` | `R` | Use |
|---|---|---|---|
| 36 bits | 29 | 7 | Bin-store slots, correction words |
| 56 bits | 48 | 8 | Singles in the sector FIFOs |
| 64 bits | 56 | 8 | Pair words, seeds in the seed buffers |

`secded_pkg` is generated. It contains, for each size `K`, the functions `secdedK_encode`, `secdedK_check`, `secdedK_syndrome` and `secdedK_flips`. `secded_encode` and `secded_decode` are combinational, so you can place pipeline registers around them where timing needs them. To change the package, edit `scripts/gen_secded.py` and run it.

| Command | Action |
|---|---|
| `python3 scripts/gen_secded.py` | Write `rtl/lib/secded_pkg.sv` |
| `python3 scripts/gen_secded.py --check` | Fail if the committed package differs from the generator output |
| `python3 scripts/gen_secded.py --self-check` | Encode random words, flip every single bit and every pair of bits, and confirm correction and detection |
| `python3 scripts/gen_secded.py --matrix 29` | Print the parity-check matrix, one row per check bit, codeword bit 0 first |

The self-check also runs a broken code (one data column duplicated) and fails if that goes unnoticed.
