#!/usr/bin/env python3
"""Tests of the rebuild chain on fake stages that write small files."""

import json
import os
import subprocess
import sys
import tempfile
import time
import unittest
from pathlib import Path

DRIVER = Path(__file__).resolve().parent / "chain.py"

# Four stages: two needs one, three needs two, four needs one alone but comes
# after three in the table, so two and four run side by side. Each stage adds
# its name to ran.txt.
TABLE = """
unkeyed = ["CPUS"]

[variables]
THREADS = 2
CPUS = "0-1"
FAIL = "true"

[[stage]]
name = "one"
command = "mkdir -p out && cat src/one.txt > out/one.txt && echo one >> ran.txt"
inputs = ["src/one.txt"]
outputs = ["out/one.txt"]

[[stage]]
name = "two"
command = "${FAIL} && cat out/one.txt src/two/*.txt > out/two.txt && echo two >> ran.txt"
inputs = ["src/two/*.txt"]
needs = ["one"]
outputs = ["out/two.txt"]

[[stage]]
name = "three"
command = "echo threads ${THREADS} cpus ${CPUS} > out/three.txt && cat out/two.txt >> out/three.txt && echo three >> ran.txt"
inputs = ["src/three/**"]
needs = ["two"]
outputs = ["out/three.txt"]

[[stage]]
name = "four"
command = "cat out/one.txt src/four.txt > out/four.txt && echo four >> ran.txt"
inputs = ["src/four.txt"]
needs = ["one"]
outputs = ["out/four.txt"]
"""

SOURCES = {
    "src/one.txt": "one\n",
    "src/two/a.txt": "two a\n",
    "src/two/b.txt": "two b\n",
    "src/three/deep/c.txt": "three c\n",
    "src/four.txt": "four\n",
}

ALL = ["one", "two", "three", "four"]


class ChainTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory(prefix="chain_test_")
        self.root = Path(self.folder.name)
        self.write_table(TABLE)
        for path, text in SOURCES.items():
            self.write(path, text)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, path, text):
        (self.root / path).parent.mkdir(parents=True, exist_ok=True)
        (self.root / path).write_text(text)

    def write_table(self, text):
        self.write("chain.toml", text)

    def chain(self, *arguments, environment=None):
        ran = self.root / "ran.txt"
        ran.unlink(missing_ok=True)
        result = subprocess.run(
            [sys.executable, str(DRIVER), "--root", str(self.root),
             "--table", str(self.root / "chain.toml"), *arguments],
            capture_output=True, text=True, timeout=60, env=environment)
        self.output = result.stdout + result.stderr
        self.ran = ran.read_text().split() if ran.exists() else []
        return result.returncode

    def stamp(self, stage):
        return self.root / "build" / "chain" / "stamps" / f"{stage}.json"

    # Stages of different branches run side by side, so only the order that
    # the needs give is fixed
    def assertRan(self, stages):
        self.assertEqual(sorted(self.ran), sorted(stages), self.output)
        for stage, need in [("two", "one"), ("three", "two"), ("four", "one")]:
            if stage in self.ran and need in self.ran:
                self.assertLess(self.ran.index(need), self.ran.index(stage), self.output)

    def test_first_run_runs_every_stage(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(ALL)
        for stage in ALL:
            self.assertTrue(self.stamp(stage).exists())
        self.assertEqual((self.root / "out" / "two.txt").read_text(), "one\ntwo a\ntwo b\n")
        self.assertTrue((self.root / "build" / "chain" / "logs" / "three.log").exists())

    def test_second_run_skips_every_stage(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan([])
        self.assertEqual(self.output.count("skip (up to date)"), 4, self.output)

    def test_new_dates_alone_skip(self):
        self.assertEqual(self.chain(), 0, self.output)
        later = (self.root / "src" / "one.txt").stat().st_mtime + 3600
        for path in list(SOURCES) + ["out/one.txt", "out/two.txt", "chain.toml"]:
            os.utime(self.root / path, (later, later))
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan([])

    def test_changed_input_reruns_its_stage_and_the_stages_that_need_it(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.write("src/two/b.txt", "two b, edited\n")
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(["two", "three"])
        self.assertIn("two b, edited", (self.root / "out" / "three.txt").read_text())
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan([])

    def test_changed_input_deep_in_a_glob(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.write("src/three/deep/c.txt", "three c, edited\n")
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(["three"])

    def test_new_file_in_a_glob_reruns(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.write("src/two/c.txt", "two c\n")
        self.assertEqual(self.chain("--dry-run"), 0, self.output)
        self.assertIn("would run (input added: src/two/c.txt)", self.output)

    def test_changed_or_missing_output_reruns(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.write("out/two.txt", "spoilt\n")
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(["two", "three"])
        (self.root / "out" / "four.txt").unlink()
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(["four"])

    def test_failing_command_stops_its_branch_and_writes_no_stamp(self):
        # four started beside two and finishes; three, after two, never starts
        self.assertEqual(self.chain("--set", "FAIL=false"), 1, self.output)
        self.assertRan(["one", "four"])
        for stage in ["one", "four"]:
            self.assertTrue(self.stamp(stage).exists(), stage)
        for stage in ["two", "three"]:
            self.assertFalse(self.stamp(stage).exists(), stage)
        self.assertIn("two failed", self.output)
        self.assertIn("build/chain/logs/two.log", self.output)
        self.assertIn("not started: three", self.output)

    def test_failing_rerun_removes_the_old_stamp(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.assertEqual(self.chain("--set", "FAIL=false"), 1, self.output)
        self.assertFalse(self.stamp("two").exists())
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(["two", "three"])

    def test_missing_output_fails_the_stage(self):
        self.write_table(TABLE.replace('outputs = ["out/four.txt"]', 'outputs = ["out/five.txt"]'))
        self.assertEqual(self.chain(), 1, self.output)
        self.assertIn("four left no out/five.txt", self.output)
        self.assertFalse(self.stamp("four").exists())

    def test_missing_input_fails_before_anything_runs(self):
        (self.root / "src" / "four.txt").unlink()
        self.assertNotEqual(self.chain(), 0, self.output)
        self.assertRan([])
        self.assertIn("input src/four.txt is missing", self.output)
        self.assertFalse(self.stamp("one").exists())

    def test_glob_matching_nothing_fails_before_anything_runs(self):
        for name in ["a.txt", "b.txt"]:
            (self.root / "src" / "two" / name).unlink()
        self.assertNotEqual(self.chain(), 0, self.output)
        self.assertRan([])
        self.assertIn("src/two/*.txt matches no file", self.output)

    def test_from_forces_that_stage_and_the_stages_that_need_it(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.assertEqual(self.chain("--from", "two"), 0, self.output)
        self.assertRan(["two", "three"])
        self.assertEqual(self.chain("--from", "one"), 0, self.output)
        self.assertRan(ALL)
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan([])

    def test_until_runs_that_stage_and_its_needs_alone(self):
        self.assertEqual(self.chain("--until", "two"), 0, self.output)
        self.assertRan(["one", "two"])
        self.assertFalse(self.stamp("three").exists())
        self.assertFalse(self.stamp("four").exists())
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(["three", "four"])

    def test_from_outside_until_fails(self):
        self.assertEqual(self.chain("--from", "four", "--until", "three"), 2, self.output)
        self.assertIn("--from four is no stage that --until three needs", self.output)
        self.assertRan([])

    def test_thread_count_is_part_of_the_key_and_cpu_list_is_not(self):
        self.assertEqual(self.chain(), 0, self.output)
        self.assertEqual(self.chain("--set", "CPUS=4-5"), 0, self.output)
        self.assertRan([])
        self.assertEqual(self.chain("--set", "THREADS=3"), 0, self.output)
        self.assertRan(["three"])
        self.assertIn("threads 3 cpus 0-1", (self.root / "out" / "three.txt").read_text())

    def test_unknown_variable_fails(self):
        self.assertEqual(self.chain("--set", "CORES=2"), 2, self.output)
        self.assertIn("no such variable", self.output)
        self.write_table(TABLE.replace("${THREADS}", "${THREAD_COUNT}"))
        self.assertEqual(self.chain(), 2, self.output)
        self.assertIn("unknown variable ${THREAD_COUNT}", self.output)
        self.assertRan([])

    def test_variables_of_a_calling_make_stay_out_of_the_stages(self):
        self.write_table(TABLE.replace("echo one >> ran.txt", "echo one ${LEAK:-none} ${KEPT:-none} >> ran.txt"))
        environment = dict(os.environ, LEAK="leaked", KEPT="kept", MAKEFLAGS="k -- LEAK=leaked")
        self.assertEqual(self.chain("--until", "one", environment=environment), 0, self.output)
        self.assertRan(["one", "none", "kept"])

    def test_dry_run_says_why_and_runs_nothing(self):
        self.assertEqual(self.chain("--dry-run"), 0, self.output)
        self.assertRan([])
        self.assertEqual(self.output.count("would run (no stamp)"), 4, self.output)
        self.assertFalse((self.root / "build").exists())

        self.assertEqual(self.chain(), 0, self.output)
        self.write("src/two/a.txt", "two a, edited\n")
        self.assertEqual(self.chain("--dry-run"), 0, self.output)
        self.assertRan([])
        lines = dict(line.split(None, 1) for line in self.output.splitlines())
        self.assertEqual(lines["one"], "skip (up to date)")
        self.assertEqual(lines["two"], "would run (input changed: src/two/a.txt)")
        self.assertEqual(lines["three"], "would run (after two)")
        self.assertEqual(lines["four"], "skip (up to date)")

    def test_stages_of_different_branches_run_side_by_side(self):
        # two waits for four's mark and four for two's: they finish only if both run at once
        table = TABLE.replace('${FAIL} && ', 'touch two.mark && for i in $(seq 100); do [ -e four.mark ] && break; sleep 0.1; done && [ -e four.mark ] && ')
        table = table.replace('command = "cat out/one.txt src/four.txt', 'command = "touch four.mark && for i in $(seq 100); do [ -e two.mark ] && break; sleep 0.1; done && [ -e two.mark ] && cat out/one.txt src/four.txt')
        self.write_table(table)
        self.assertEqual(self.chain(), 0, self.output)
        self.assertRan(ALL)

    def test_two_chains_never_run_one_stage_twice(self):
        # The first chain runs one slowly; the second, started meanwhile, waits
        # for it, reads its stamp and runs the rest
        self.write_table(TABLE.replace('command = "mkdir -p out && cat src/one.txt',
                                       'command = "sleep 3 && mkdir -p out && cat src/one.txt'))
        first = subprocess.Popen(
            [sys.executable, str(DRIVER), "--root", str(self.root), "--table", str(self.root / "chain.toml"),
             "--until", "one"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for _ in range(100):
            if (self.root / "build" / "chain" / "logs" / "one.log").exists():
                break
            time.sleep(0.05)
        ran = self.root / "ran.txt"
        self.assertEqual(subprocess.run(
            [sys.executable, str(DRIVER), "--root", str(self.root), "--table", str(self.root / "chain.toml")],
            capture_output=True, text=True, timeout=60).returncode, 0)
        self.assertEqual(first.wait(timeout=60), 0, first.stdout.read())
        self.assertEqual(sorted(ran.read_text().split()), sorted(ALL))

    def test_stamp_holds_key_and_output_hashes(self):
        self.assertEqual(self.chain(), 0, self.output)
        stamp = json.loads(self.stamp("two").read_text())
        self.assertEqual(len(stamp["key"]), 64)
        self.assertEqual(sorted(stamp["inputs"]), ["src/two/a.txt", "src/two/b.txt"])
        self.assertEqual(list(stamp["outputs"]), ["out/two.txt"])
        self.assertEqual(list(stamp["needs"]), ["one"])


if __name__ == "__main__":
    unittest.main()
