#!/usr/bin/env python3
"""Runs the stages of flow/chain.toml again from the first one whose inputs changed in content."""

import argparse
import fcntl
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

try:
    import tomllib
except ImportError:
    sys.exit("chain: Python 3.11 or later is needed for tomllib")

ROOT = Path(__file__).resolve().parents[2]
VARIABLE = re.compile(r"\$\{([A-Za-z_][A-Za-z0-9_]*)\}")
WILDCARD = re.compile(r"[*?[]")
STAGE_NAME = re.compile(r"[A-Za-z0-9][A-Za-z0-9_.-]*")
STAGE_FIELDS = {"name", "command", "inputs", "needs", "outputs"}
TABLE_FIELDS = {"unkeyed", "variables", "stage"}
CHUNK = 1 << 20

MAKE_ENVIRONMENT = ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")
MAKE_OVERRIDE = re.compile(r"(?:^|(?<=[^\\] ))([A-Za-z_][A-Za-z0-9_]*)=")


class ChainError(Exception):
    pass


class Stage:
    def __init__(self, name, command, key_command, inputs, needs, outputs):
        self.name = name
        self.command = command
        self.key_command = key_command
        self.inputs = inputs
        self.needs = needs
        self.outputs = outputs


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        while chunk := handle.read(CHUNK):
            digest.update(chunk)
    return digest.hexdigest()


def expand(text, values, kept=frozenset(), seen=()):
    def replace(match):
        name = match.group(1)
        if name in kept:
            return match.group(0)
        if name not in values:
            raise ChainError(f"unknown variable ${{{name}}} in {text!r}")
        if name in seen:
            raise ChainError(f"variable ${{{name}}} refers to itself")
        return expand(values[name], values, kept, seen + (name,))

    return VARIABLE.sub(replace, text)


def string_list(entry, field, where):
    value = entry.get(field, [])
    if not isinstance(value, list) or not all(isinstance(item, str) for item in value):
        raise ChainError(f"{where}: {field} must be a list of strings")
    return value


def repository_path(path, where):
    if Path(path).is_absolute() or ".." in Path(path).parts:
        raise ChainError(f"{where}: {path} is not a path inside the repository")
    return path


def load_table(path, settings):
    try:
        with open(path, "rb") as handle:
            table = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise ChainError(f"{path}: {error}")

    unknown = set(table) - TABLE_FIELDS
    if unknown:
        raise ChainError(f"{path}: unknown keys {', '.join(sorted(unknown))}")

    # Variables
    values = {}
    for name, value in table.get("variables", {}).items():
        if not isinstance(value, (str, int)) or isinstance(value, bool):
            raise ChainError(f"{path}: variable {name} must be a string or an integer")
        values[name] = str(value)
    for setting in settings:
        name, equals, value = setting.partition("=")
        if not equals:
            raise ChainError(f"--set {setting}: expected NAME=VALUE")
        if name not in values:
            raise ChainError(f"--set {name}: the table has no such variable")
        values[name] = value
    unkeyed = frozenset(string_list(table, "unkeyed", path))
    for name in unkeyed - set(values):
        raise ChainError(f"{path}: unkeyed names {name}, which is no variable")

    # Stages, in the order they run
    stages = []
    for entry in table.get("stage", []):
        name = entry.get("name")
        if not isinstance(name, str) or not STAGE_NAME.fullmatch(name):
            raise ChainError(f"{path}: stage name {name!r} is missing or not a plain word")
        where = f"{path}: stage {name}"
        if any(stage.name == name for stage in stages):
            raise ChainError(f"{where} appears twice")
        unknown = set(entry) - STAGE_FIELDS
        if unknown:
            raise ChainError(f"{where}: unknown keys {', '.join(sorted(unknown))}")
        command = entry.get("command")
        if not isinstance(command, str) or not command.strip():
            raise ChainError(f"{where} has no command")
        needs = string_list(entry, "needs", where)
        for need in needs:
            if not any(stage.name == need for stage in stages):
                raise ChainError(f"{where} needs {need}, which is no earlier stage")
        inputs = [repository_path(expand(item, values), where) for item in string_list(entry, "inputs", where)]
        outputs = [repository_path(expand(item, values), where) for item in string_list(entry, "outputs", where)]
        if not outputs:
            raise ChainError(f"{where} lists no outputs")
        stages.append(Stage(name, expand(command, values), expand(command, values, unkeyed),
                            inputs, needs, outputs))
    if not stages:
        raise ChainError(f"{path}: no stages")
    return stages


def resolve_inputs(stage, root):
    """Repository paths of a stage's input files, and what is missing."""
    files, problems = set(), []
    for pattern in stage.inputs:
        if WILDCARD.search(pattern):
            matches = [match for match in glob.glob(pattern, root_dir=root, recursive=True)
                       if (root / match).is_file()]
            if not matches:
                problems.append(f"{stage.name}: {pattern} matches no file")
        elif (root / pattern).is_file():
            matches = [pattern]
        else:
            matches = []
            problems.append(f"{stage.name}: input {pattern} is missing")
        files.update(Path(match).as_posix() for match in matches)
    return sorted(files), problems


def need_record(record):
    return {"key": record["key"], "outputs": record["outputs"]}


def stage_key(stage, inputs, records):
    text = json.dumps({
        "command": stage.key_command,
        "inputs": sorted(inputs.items()),
        "needs": [[name, need_record(records[name])] for name in stage.needs],
    }, sort_keys=True)
    return hashlib.sha256(text.encode()).hexdigest()


def read_stamp(path):
    try:
        stamp = json.loads(path.read_text())
    except FileNotFoundError:
        return None
    except (OSError, ValueError):
        return {}
    return stamp if isinstance(stamp, dict) else {}


def listed(paths):
    text = ", ".join(paths[:3])
    return text + (f" and {len(paths) - 3} more" if len(paths) > 3 else "")


def key_change(stage, stamp, inputs, records):
    """Why a stamp's key no longer matches, in words."""
    if stamp.get("command") != stage.key_command:
        return "command changed"
    old = stamp.get("inputs", {})
    changed = sorted(path for path in inputs.keys() & old.keys() if inputs[path] != old[path])
    if changed:
        return f"input changed: {listed(changed)}"
    if inputs.keys() - old.keys():
        return f"input added: {listed(sorted(inputs.keys() - old.keys()))}"
    if old.keys() - inputs.keys():
        return f"input removed: {listed(sorted(old.keys() - inputs.keys()))}"
    for name in stage.needs:
        if stamp.get("needs", {}).get(name) != need_record(records[name]):
            return f"{name} changed"
    return "key changed"


def output_change(stage, stamp, root):
    recorded = stamp.get("outputs", {})
    if sorted(recorded) != sorted(stage.outputs):
        return "output list changed"
    for path in stage.outputs:
        if not (root / path).is_file():
            return f"output missing: {path}"
        if file_hash(root / path) != recorded[path]:
            return f"output changed: {path}"
    return None


def write_stamp(path, stamp):
    path.parent.mkdir(parents=True, exist_ok=True)
    temporary = path.with_suffix(".tmp")
    temporary.write_text(json.dumps(stamp, indent=1, sort_keys=True) + "\n")
    os.replace(temporary, path)


def shown(path, root):
    try:
        return path.relative_to(root).as_posix()
    except ValueError:
        return str(path)


def elapsed(seconds):
    minutes, seconds = divmod(int(seconds), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours}:{minutes:02d}:{seconds:02d}"


# Variables given to `make signoff` on its command line are in the
# environment too, where flow.mk's ?= defaults would take them with no change
# to any key. They are dropped here and come in through --set alone.
def stage_environment(root):
    environment = dict(os.environ)
    overrides = environment.get("MAKEFLAGS", "").partition("-- ")[2]
    for name in MAKE_OVERRIDE.findall(overrides):
        environment.pop(name, None)
    for name in MAKE_ENVIRONMENT:
        environment.pop(name, None)
    environment["PWD"] = str(root)
    return environment


def start_command(stage, root, log_path):
    environment = stage_environment(root)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    log = open(log_path, "w")
    log.write(stage.command + "\n\n")
    log.flush()
    process = subprocess.Popen(["bash", "-c", stage.command], cwd=root, env=environment,
                               stdin=subprocess.DEVNULL, stdout=log, stderr=subprocess.STDOUT)
    log.close()
    return process


def ancestors(stages, name):
    """The stage and every stage that it needs, directly or not."""
    by_name = {stage.name: stage for stage in stages}
    found, todo = set(), [name]
    while todo:
        current = todo.pop()
        if current not in found:
            found.add(current)
            todo += by_name[current].needs
    return found


def descendants(stages, name):
    """The stage and every stage that needs it, directly or not."""
    found = {name}
    for stage in stages:
        if any(need in found for need in stage.needs):
            found.add(stage.name)
    return found


# Stages run as soon as every stage that they need is settled, so stages of
# different branches (the slice's ECO and the top's base flow) run side by
# side; the table gives each branch its own cores.
def chain(stages, root, state, first=None, last=None, dry_run=False, poll=0.5):
    names = [stage.name for stage in stages]
    for option, name in (("--from", first), ("--until", last)):
        if name is not None and name not in names:
            raise ChainError(f"{option} {name}: no such stage")
    if last:
        selected = ancestors(stages, last)
        if first and first not in selected:
            raise ChainError(f"--from {first} is no stage that --until {last} needs")
        stages = [stage for stage in stages if stage.name in selected]
    forced = descendants(stages, first) if first else set()

    # Every input is found before anything runs
    resolved, problems = {}, []
    for stage in stages:
        resolved[stage.name], missing = resolve_inputs(stage, root)
        problems += missing
    if problems:
        raise ChainError("inputs missing, nothing was run:\n  " + "\n  ".join(problems))
    hashes = {path: file_hash(root / path) for paths in resolved.values() for path in paths}

    width = max(len(stage.name) for stage in stages)
    records = {}        # settled stages: stamp of a skipped stage, record of one that ran
    ran = set()         # stages run (or, in a dry run, that would run) in this call
    pending = list(stages)
    running = {}        # stage name: (stage, process, start, key, inputs, lock)
    waiting = set()     # stages that another chain is running
    failed = False

    # A stage is judged and run under a lock of its own, so that two chains in
    # one checkout (say, --until top-finish, then the whole chain) never run
    # the same stage: the second waits for the first and then reads its stamp.
    def take_lock(stage):
        if dry_run:
            return None
        (state / "locks").mkdir(parents=True, exist_ok=True)
        lock = open(state / "locks" / f"{stage.name}.lock", "w")
        try:
            fcntl.flock(lock, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            lock.close()
            return False
        return lock

    def settle_ready():
        for stage in list(pending):
            if not all(need in records or (dry_run and need in ran) for need in stage.needs):
                continue
            lock = take_lock(stage)
            if lock is False:
                if stage.name not in waiting:
                    print(f"{stage.name.ljust(width)}  waiting (another chain runs it)", flush=True)
                    waiting.add(stage.name)
                continue
            waiting.discard(stage.name)
            pending.remove(stage)
            stamp_path = state / "stamps" / f"{stage.name}.json"
            log_path = state / "logs" / f"{stage.name}.log"
            inputs = {path: hashes[path] for path in resolved[stage.name]}
            stamp = read_stamp(stamp_path)
            rerun = [need for need in stage.needs if need in ran]

            # Why the stage runs, or None when it is up to date
            key = None
            if stamp is None:
                reason = "no stamp"
            elif not stamp:
                reason = "stamp unreadable"
            elif stage.name in forced:
                reason = f"forced from {first}"
            elif rerun:
                reason = f"after {rerun[0]}"
            else:
                key = stage_key(stage, inputs, records)
                if stamp.get("key") != key:
                    reason = key_change(stage, stamp, inputs, records)
                else:
                    reason = output_change(stage, stamp, root)

            label = stage.name.ljust(width)
            if reason is None:
                print(f"{label}  skip (up to date)", flush=True)
                records[stage.name] = stamp
                if lock:
                    lock.close()
                continue
            ran.add(stage.name)
            if dry_run:
                print(f"{label}  would run ({reason})", flush=True)
                continue

            # Run; the stamp is written only after the outputs are there
            key = key or stage_key(stage, inputs, records)
            print(f"{label}  running ({reason}), log {shown(log_path, root)}", flush=True)
            stamp_path.unlink(missing_ok=True)
            process = start_command(stage, root, log_path)
            running[stage.name] = (stage, process, time.monotonic(), key, inputs, lock)

    def finish(stage, code, start, key, inputs):
        label = stage.name.ljust(width)
        log_path = state / "logs" / f"{stage.name}.log"
        if code != 0:
            print(f"chain: {stage.name} failed with exit {code}; log {shown(log_path, root)}",
                  file=sys.stderr, flush=True)
            return False
        missing = [path for path in stage.outputs if not (root / path).is_file()]
        if missing:
            print(f"chain: {stage.name} left no {listed(missing)}; log {shown(log_path, root)}",
                  file=sys.stderr, flush=True)
            return False
        record = {
            "stage": stage.name,
            "key": key,
            "command": stage.key_command,
            "inputs": inputs,
            "needs": {name: need_record(records[name]) for name in stage.needs},
            "outputs": {path: file_hash(root / path) for path in stage.outputs},
        }
        write_stamp(state / "stamps" / f"{stage.name}.json", record)
        records[stage.name] = record
        print(f"{label}  done in {elapsed(time.monotonic() - start)}", flush=True)
        return True

    # After a failure nothing new starts; stages already running finish and keep their stamps
    settle_ready()
    while running or (waiting and not failed):
        time.sleep(poll)
        for name, (stage, process, start, key, inputs, lock) in list(running.items()):
            code = process.poll()
            if code is None:
                continue
            del running[name]
            if not finish(stage, code, start, key, inputs):
                failed = True
            lock.close()
        if not failed:
            settle_ready()
    if failed:
        print(f"chain: not started: {', '.join(stage.name for stage in pending) or 'none'}",
              file=sys.stderr, flush=True)
        return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", type=Path, help="stage table (default flow/chain.toml)")
    parser.add_argument("--root", type=Path, default=ROOT, help="repository root")
    parser.add_argument("--state", type=Path, help="stamps and logs (default build/chain)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="a variable of the table")
    parser.add_argument("--from", dest="first", metavar="STAGE", help="run this stage and every stage that needs it")
    parser.add_argument("--until", dest="last", metavar="STAGE", help="run this stage and the stages that it needs, no other")
    parser.add_argument("--dry-run", action="store_true", help="say what would run and why")
    parser.add_argument("--list", action="store_true", help="list the stages")
    arguments = parser.parse_args()

    root = arguments.root.resolve()
    table = arguments.table or root / "flow" / "chain.toml"
    state = (arguments.state or root / "build" / "chain").absolute()
    try:
        stages = load_table(table, arguments.set)
        if arguments.list:
            width = max(len(stage.name) for stage in stages)
            for stage in stages:
                needs = f"  (after {', '.join(stage.needs)})" if stage.needs else ""
                print(f"{stage.name.ljust(width)}  {stage.command}{needs}")
            return 0
        if arguments.dry_run:
            return chain(stages, root, state, arguments.first, arguments.last, dry_run=True)

        state.mkdir(parents=True, exist_ok=True)
        return chain(stages, root, state, arguments.first, arguments.last)
    except ChainError as error:
        print(f"chain: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
