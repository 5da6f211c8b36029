# Rebuild chain

`make signoff` builds both levels from a clean checkout as a chain of stages, listed in run order in `flow/chain.toml`: the kit, the slice's base flow, its extraction, ECO, second extraction and threshold-voltage stage, the slice's views, the same for the top on those views, and sign-off. Each stage leaves its database in a folder of its own under `build/`. `chain.py` runs a stage again only when the content of what it reads has changed, and then it runs every later stage too. File dates are never looked at, so a fresh clone with new dates everywhere builds once and then stays up to date.

## How a stage is judged

A stage's key is the SHA-256 of its command after variable expansion, the sorted paths and content hashes of its input files, and the keys and output hashes of the stages it needs. After a stage succeeds, its key and the hashes of its outputs are written to `build/chain/stamps/STAGE.json`. On the next run the stage is skipped when the key is the same and every output is still there with the recorded hash. Otherwise it runs, with its log in `build/chain/logs/STAGE.log`, and so does every stage after it. Its old stamp is removed before the command starts, so a failed or interrupted stage always runs again.

Every input pattern must match at least one file before anything runs. A missing input or a glob that matches nothing stops the chain with nothing run. A stage that exits non-zero, or leaves one of its outputs missing, stops the chain with its name and log.

Outputs are hashed in full, GDS and ODB files included, which adds a few seconds a stage on a large database.

## Running it

```
make signoff                                      # the whole chain
make signoff CHAIN_ARGS=--dry-run                 # what would run, and why
make signoff CHAIN_ARGS="--from slice-cts"        # force a stage and everything after it
make signoff SLICE_CPUS=16-23 SIGNOFF_CORES=8     # other cores
python3 scripts/chain/chain.py --list
```

| option | effect |
|---|---|
| `--dry-run` | prints each stage as `skip (up to date)` or `would run (REASON)`, and writes nothing |
| `--from STAGE` | runs that stage and every later one whatever their stamps say |
| `--until STAGE` | stops after that stage |
| `--list` | prints each stage's command and the stages it needs |
| `--set NAME=VALUE` | sets a variable of the table |

`make signoff` passes `SIGNOFF_CORES`, `SLICE_CPUS`, `SLICE_THREADS`, `TOP_CPUS` and `TOP_THREADS` on with `--set`. The thread counts are part of every key, because a run repeats exactly only at a fixed thread count. The CPU lists are named under `unkeyed`, so moving a level to other cores rebuilds nothing. Variables that `make signoff` is given otherwise don't reach the stages, because the chain clears the make flags from their environment.

## The table

| key | meaning |
|---|---|
| `name` | the stage's name, used for `--from`, `--until`, stamps and logs |
| `command` | run with `bash -c` from the repository root; `${NAME}` is a variable of the table, `$NAME` is left to the shell |
| `inputs` | repository files or globs (`**` for every level below) that the stage reads |
| `needs` | earlier stages whose outputs it reads |
| `outputs` | files the stage must leave, hashed into its stamp |

Inputs are source files only. A file that an earlier stage builds is reached through `needs`, whose key and output hashes enter the key. Each flow stage lists the project's scripts and settings that it reads, so that an edit to a late hook such as `post_cts.tcl` restarts the chain at the clock tree. Note that neither the installed ORFS, OpenROAD and Yosys nor the `signoff` command is part of any key: after one of them is updated, start again with `--from kit`.

## Tests

`python3 scripts/chain/test_chain.py` runs the driver on fake stages that write small files in a temporary folder. It is a step of `make ci`.
