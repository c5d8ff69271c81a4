# Late answers at the register access crossing

`reg_bridge` answers an access busy when no answer has come within `TIMEOUT` sys_clk cycles, and then resets the source side of its `cdc_handshake`. The target still held the access, and nothing told its later `target_done` apart from the answer to the next request, so `cdc_handshake` took it as that answer. The target side now keeps count of the access it was given until `target_done`. When the reset round reaches it with that access owed, it stays in the round until the answer comes, which the round absorbs, or until `ANSWER_LIMIT` target cycles (16 `TIMEOUT` by default) have passed. Requests in between are not sent and are answered busy. The image does not use the module.

## Runs

Two runs were added to the library bench (`tests/rtl/tb_reg_bridge.sv`, `make unit-test`), both clocks at 100 MHz, 24 rounds each. In each round the target answers read A 30 of its own cycles late, either behind a target clock stopped for 1 to 3 us (`late_stopped`) or 12 to 34 cycles after the timeout (`late_running`), and read B is sent once the crossing is active again. A run fails when any read gets data other than its own.

| RTL | `late_stopped` | `late_running` |
|---|---|---|
| main before the change (6486d97) | fail: 24 of 24 late answers met a newer read, 12 reads got the data of the read before | fail: 23 late answers met a newer read, 22 reads got the wrong data |
| adcc71e | pass: every B answered busy | pass: every B answered busy |

The bench's round with a target that never answers now waits out `ANSWER_LIMIT` before its normal traffic, because the crossing stays closed that long; without the wait its next accesses were answered busy in normal operation. The runs `125_to_90` and `125_to_200` pass with it.

## Not checked

An answer later than `ANSWER_LIMIT` target cycles can still be taken for a newer request, which the library README states as the target's limit. No planted fault of the unit test file targets the new hold.
