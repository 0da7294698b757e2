#!/usr/bin/env python3
"""Stage wall times and peak memory of a run recorded by scripts/release_run.sh.

Reads RECORD/stages.txt (epoch seconds and the stage that began then) and
RECORD/memory.txt (epoch seconds, MiB of memory in use, MiB of swap in use,
MiB resident in the largest process and its name). Prints one row for each
stage: its wall time, the most memory in use on the machine, the most swap
in use and the largest single process during the stage. Fails on a missing
or unparsed line, or on a stage with no memory sample.
"""
import sys


def fail(message):
    print(f"stage_table: FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: stage_table.py RECORD")
    record = sys.argv[1]
    try:
        stage_lines = open(f"{record}/stages.txt").read().splitlines()
        memory_lines = open(f"{record}/memory.txt").read().splitlines()
    except OSError as error:
        fail(str(error))
    marks = []
    for line in stage_lines:
        fields = line.split(" ", 1)
        if len(fields) != 2 or not fields[0].isdigit():
            fail(f"unparsed stage line: {line!r}")
        marks.append((int(fields[0]), fields[1]))
    if len(marks) < 3 or not marks[-1][1].startswith("end"):
        fail("the run has no stages or did not end")
    samples = []
    for line in memory_lines:
        fields = line.split()
        if len(fields) < 3 or not all(field.isdigit() for field in fields[:3]):
            fail(f"unparsed memory line: {line!r}")
        rss = int(fields[3]) if len(fields) > 3 and fields[3].isdigit() else 0
        name = fields[4] if len(fields) > 4 else "-"
        samples.append((int(fields[0]), int(fields[1]), int(fields[2]), rss, name))
    print(marks[0][1])
    print(f"{'stage':<40} {'wall':>9} {'used GiB':>8} {'swap GiB':>8} {'largest process':>24}")
    total_used = total_swap = 0
    for (start, stage), (end, _) in zip(marks[1:-1], marks[2:]):
        # A stage's samples lie between its mark and the next one's
        inside = [sample for sample in samples if start <= sample[0] <= end]
        if not inside:
            fail(f"no memory sample during {stage!r}")
        used = max(sample[1] for sample in inside)
        swap = max(sample[2] for sample in inside)
        largest = max(inside, key=lambda sample: sample[3])
        total_used = max(total_used, used)
        total_swap = max(total_swap, swap)
        wall = end - start
        print(f"{stage:<40} {wall // 3600:3d}:{wall // 60 % 60:02d}:{wall % 60:02d} "
              f"{used / 1024:8.1f} {swap / 1024:8.1f} {largest[3] / 1024:17.1f} GiB {largest[4][:6]}")
    wall = marks[-1][0] - marks[1][0]
    print(f"{'whole run':<40} {wall // 3600:3d}:{wall // 60 % 60:02d}:{wall % 60:02d} "
          f"{total_used / 1024:8.1f} {total_swap / 1024:8.1f}")
    print(marks[-1][1])


main()
