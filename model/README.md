# Engine reference model

## 1 Overview

The reference model describes the engine in Python 3.11 with NumPy. It is written from the specification (`doc/specification.rst`, `doc/interface.rst`), not from the RTL, and the RTL must agree with it bit for bit in arithmetic and cycle for cycle at the merge unit. The package is `model` in this directory.

The modules are listed in the table below.

| Module | Contents |
|---|---|
| `fp.py` | FP32 add, BF16 widening and rounding, the rank-ordered merge sum (scalar integer form and NumPy vector form) |
| `tiles.py` | Tile numbering modulo 2^18, the signed comparison, element to slice and offset mapping |
| `flit.py` | Flit header and pair packing, the tile-ordered packer and the peer unpacker |
| `slice.py` | Sparsify lanes, residual state, selection, pair cap, histogram, compaction into queue words, egress credit model |
| `estimator.py` | Threshold estimator |
| `merge.py` | Cycle-exact merge unit with replayed head queues |
| `engine.py` | Transaction-level engine: host tiles in, egress pairs and flits out, peer flits in, dense tiles out |
| `gen_cases.py` | Writes the merge unit trace cases into `tests/cases/` |

## 2 Running

Tests and case generation run from the repository root.

    python3 -m pytest -q tests/test_model.py
    python3 -m model.gen_cases

The generator is deterministic (fixed seeds). The test suite regenerates every case in memory and fails when a committed file in `tests/cases/` differs, so the generator must be rerun and its output committed with any change to the merge model.

## 3 Merge unit cycle rule

The merge unit sees one head per stream (0 local, 1 to 3 peer 0 to peer 2). Cycle 0 is the first clock cycle in which `rst` is low. The model applies these rules in every cycle c.

1. A stream has a head when its queue holds a word that was pushed in a cycle before c. Words leave a queue in push order.
2. The head is classified against the current tile T, which starts at `TILE_START`. A head whose tile is earlier than T (signed 18-bit difference) is a stale head. It is not shown to the merge (`head_valid` low), it is removed at the end of cycle c and it is recorded as a stale drop in cycle c. A head whose tile is later than T has `head_valid`, `head_end` and no `head_end_pop`. The end marker of T has `head_valid`, `head_end` and `head_end_pop`. A pair of T has `head_valid` with its offset and value.
3. `go` is true when every stream has `head_valid` and `hold` is low.
4. When `go` holds and every head has `head_end`, tile T is done. `tile_done` is high in cycle c+1, the heads with `head_end_pop` are removed at the end of cycle c, and T becomes T+1 from cycle c+1.
5. When `go` holds otherwise, m is the smallest offset among the heads without `head_end`. Every such head with offset m is popped at the end of cycle c, and in cycle c+1 the outputs carry `out_valid`, `out_offset` = m, `out_present` with bit i set for each popped stream, and `out_value[i]` of each popped stream.
6. A removed head is replaced from cycle c+1 by the next word of its queue, if that word was pushed before cycle c+1.

A tile whose four streams all go straight to a later tile's words is completed without a pop, and each stream then shows its later-tile word to the next tile. A stale drop happens regardless of `hold`, and a cycle with a stale drop has no `go`.

## 4 Merge case file format

Each case is one SystemVerilog include file `tests/cases/merge_NAME.svh`. It holds only `localparam` declarations, so it is included inside the testbench module (or inside a package). Every array is unpacked with a fixed size, written as an assignment pattern, and is never empty. A list of N entries is declared with max(N, 1) entries, and an unused entry is zero. Constant names are upper case and have no case prefix, so a testbench compiles one case at a time.

The constants are listed in the table below.

| Name | Element type | Unpacked size | Meaning |
|---|---|---|---|
| `TILE_START` | `int` | | Current tile T in cycle 0 |
| `RANK` | `logic [7:0]` | | {rank_peer2, rank_peer1, rank_peer0, rank_local} used for `OUT_SUM` |
| `N_IN` | `int` | `[4]` | Words pushed into each stream |
| `MAX_IN` | `int` | | Largest entry of `N_IN`, at least 1 |
| `N_HOLD` | `int` | | Cycles in which `hold` is high |
| `N_OUT` | `int` | | Output beats |
| `N_DONE` | `int` | | Completed tiles |
| `N_DROP` | `int` | | Stale drops |
| `END_CYCLE` | `int` | | Last cycle the testbench must run and check |
| `IN_CYCLE` | `int` | `[4][MAX_IN]` | Push cycle of each word, never decreasing within a stream |
| `IN_END` | `logic` | `[4][MAX_IN]` | 1 for an end marker |
| `IN_TILE` | `logic [17:0]` | `[4][MAX_IN]` | Tile of the word |
| `IN_OFFSET` | `logic [11:0]` | `[4][MAX_IN]` | Offset within the quarter tile, 0 for an end marker |
| `IN_VALUE` | `logic [15:0]` | `[4][MAX_IN]` | BF16 value, 0 for an end marker |
| `HOLD_CYCLE` | `int` | `[max(N_HOLD,1)]` | Cycles with `hold` high, ascending |
| `OUT_CYCLE` | `int` | `[max(N_OUT,1)]` | Cycle in which `out_valid` is high, ascending |
| `OUT_OFFSET` | `logic [11:0]` | `[max(N_OUT,1)]` | `out_offset` |
| `OUT_PRESENT` | `logic [3:0]` | `[max(N_OUT,1)]` | `out_present` |
| `OUT_VALUE` | `logic [15:0]` | `[max(N_OUT,1)][4]` | `out_value[i]`, 0 where the present bit is clear |
| `OUT_SUM` | `logic [31:0]` | `[max(N_OUT,1)]` | Rank-ordered FP32 sum of the present values under `RANK` |
| `DONE_CYCLE` | `int` | `[max(N_DONE,1)]` | Cycle in which `tile_done` is high, ascending |
| `DONE_TILE` | `logic [17:0]` | `[max(N_DONE,1)]` | Tile that completed |
| `DROP_CYCLE` | `int` | `[max(N_DROP,1)]` | Cycle of the drop (rule 2), ascending |
| `DROP_STREAM` | `int` | `[max(N_DROP,1)]` | Stream of the drop, in stream order within a cycle |

The scalars come first in the file, in the order of the table, followed by the arrays. The declarations take this form (values shortened).

    localparam int          TILE_START = 262142;
    localparam logic [7:0]  RANK       = 8'hE4;
    localparam int          N_IN [4]   = '{212, 198, 205, 190};
    localparam int          MAX_IN     = 212;
    localparam int          IN_CYCLE [4][MAX_IN] = '{'{0, 0, 3, ...}, '{...}, '{...}, '{...}};
    localparam logic [15:0] OUT_VALUE [1][4]     = '{'{16'h3F80, 16'h0000, 16'h0000, 16'h0000}};

Arrays are indexed from 0 in the order written (`IN_CYCLE[i][k]` is word k of stream i). Streams shorter than `MAX_IN` are padded with zero entries, which the testbench never reads because it stops at `N_IN[i]`.

## 5 Replaying a case

The testbench acts as the four queues and drives the merge unit inputs exactly as the model does. It keeps for each stream the index k of its head word, starting at 0, and a current tile T starting at `TILE_START`. In cycle c, stream i has a head when k < `N_IN[i]` and `IN_CYCLE[i][k]` < c. The testbench classifies the head by rule 2 of section 3 and drives `head_valid`, `head_end`, `head_end_pop`, `head_offset` and `head_value`, with `hold` high in the cycles of `HOLD_CYCLE`. At the end of cycle c it advances k for each stream whose `pop` is high and for each stale head, and advances T when every input has `head_valid` and `head_end` and `hold` is low. The testbench can compute that tile condition from its own inputs, and then checks `tile_done` one cycle later.

The testbench compares every cycle from 0 to `END_CYCLE`. In a cycle listed in `OUT_CYCLE`, `out_valid` must be high with the listed offset, present mask and present values. In every other cycle `out_valid` must be low. `tile_done` must be high exactly in the cycles of `DONE_CYCLE`. After `END_CYCLE` every stream must have k = `N_IN[i]` and T must equal the tile after the last `DONE_TILE`. A testbench that contains the stale-drop logic itself compares its drops with `DROP_CYCLE` and `DROP_STREAM`. A testbench that contains the merge adder tree compares the sum of each output beat with `OUT_SUM`.

## 6 Engine model

The engine model works one tile at a time. `Engine.ingest` takes the 512 host beats of the next tile as a (512, 32) array of BF16 bit patterns, runs the four slices and returns the egress pairs of each slice, with e[4:3] of the index set to the slice number as the pair switch does. `Engine.egress_flits` packs those pairs into tile-ordered flits, and `Engine.receive` takes the flits of one peer port. `Engine.merge` returns the dense tile, as (512, 32) BF16 beats together with the FP32 words and written bits of each slice, once all sixteen streams have ended the merge tile, and returns `None` until then.

The main calls are listed in the table below.

| Call | Effect |
|---|---|
| `Engine(EngineConfig(...))` | Configuration fields as in the register map, `rank` ordered (local, peer0, peer1, peer2) |
| `reset()` | Core reset: residuals +0, queues empty, stale-drop bits clear, core_reset_seen set, tile counters wait for a load |
| `load_tile_start(tile)` | Loads the ingress and merge tile counters and restarts the estimator. Ignored while started |
| `restart(tile)` | `reset()` followed by `load_tile_start(tile)` |
| `ingest(host_tile)` | Sparsifies the next tile and returns an `EgressTile` (threshold used, summed histogram, per-slice results) |
| `receive(peer, flits)` | Unpacks flits (objects or 512-bit integers) into the peer queues of the four slices |
| `merge()` | Merges and reads out the merge tile |
| `clear_status()` | Clears the sticky bits |

The threshold of each tile comes from `Estimator.next_threshold()`. The first two tiles after a load take threshold_init, and tile t + 2 takes the state after the update from tile t, whatever the gaps between tiles. After a restart, every word of a tile earlier than the merge tile is dropped when it reaches the head of its queue, and `stale_drop[s]` and `stale_drop_count[s]` record it until `clear_status()`. A word of a later tile ends its stream for the merge tile and waits for its own tile.

The model merges a tile only after every stream has ended it, so the dense readout always returns the final sum of every written offset. The RTL overlaps the readout of a tile with the merge of the next one word by word, and its dense beats must still equal the model's. The cycle at which a dense beat appears is not modelled.

## 7 Egress credit model

`slice.run_egress` is a cycle model of one slice's egress credits. It takes the number of pairs of each beat after the cap and the last-beat flag, and a function that says in which cycles the pair switch may read the egress buffer. A beat with pairs needs one credit, and the last beat of a tile needs one more for its end marker. The base revision stalls the beat at the compaction stage while the count is below what the beat needs. The ECO revision also stalls while the count is below the credit floor, where a floor of 0 acts as 1. A stalled beat keeps its residual write, so the cycle in which a beat leaves the compaction stage is also the cycle of its residual write. The model raises an error if the staging queue, the link and the egress buffer together ever hold more than 64 words.

The link latency and the credit return latency are parameters (3 and 4 cycles by default). They change the cycle of each event but never the room used, which is bounded by the 64 word credits.

The count that the model compares is the one that the beat finds at the compaction stage, after the credits returned in that cycle. This is the RTL's registered count in the cycle of the advance. The RTL decides a cycle ahead on an estimate that never exceeds that count and reserves the worst case for a beat that moves up from the adders, so at the same count it can hold a beat for one cycle more than the model, but never passes a beat that the model holds.
