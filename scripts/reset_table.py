#!/usr/bin/env python3
"""Recovery and removal slack by reset source, from the slow and fast flat-timing logs, as an RST table."""

import argparse
import re
import sys
import textwrap
from pathlib import Path

CORNERS = ("slow", "fast")
SOURCE_LINE = re.compile(
    r"^reset (?P<source>\S+)\s+(?P<cell>\S+)\s+(?P<clocks>\S+)\s+(?P<pins>\d+)\s+(?P<spares>\d+)\s+"
    r"(?P<recovery>-?\d+\.\d+|none)\s+(?P<removal>-?\d+\.\d+|none)\s+(?P<register>\S+)$")
COUNT_LINE = re.compile(r"^flat-timing: (\d+) reset sources$")
SPARES_LINE = re.compile(r"^flat-timing: (?:(\d+) planned spare flops, (\d+) with recovery and removal checks|"
                         r"(no spare flops in either level and no plan of spares))$")
HEADING_LINE = re.compile(r"^Flat timing of verifier at (\S+)$")
VERDICT_LINE = re.compile(r"^flat-timing: (PASS|FAIL) at (\S+)$")


class LogError(Exception):
    pass


def read_log(path, corner):
    if not path.is_file():
        raise LogError(f"{path}: missing")
    corners_seen = []
    sources = {}
    count = None
    spares = None
    verdict = None
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        heading = HEADING_LINE.match(line)
        if heading:
            corners_seen.append(heading.group(1))
            continue
        if line.startswith("reset "):
            match = SOURCE_LINE.match(line)
            if not match:
                raise LogError(f"{path}:{number}: unreadable reset source line: {line.strip()}")
            row = match.groupdict()
            if row["source"] in sources:
                raise LogError(f"{path}:{number}: source {row['source']} listed twice")
            sources[row["source"]] = row
            continue
        counted = COUNT_LINE.match(line)
        if counted:
            count = int(counted.group(1))
            continue
        planned = SPARES_LINE.match(line)
        if planned:
            spares = (0, 0) if planned.group(3) else (int(planned.group(1)), int(planned.group(2)))
            continue
        ended = VERDICT_LINE.match(line)
        if ended:
            verdict = ended.groups()

    if corners_seen != [corner]:
        raise LogError(f"{path}: expected the {corner} corner alone, found {corners_seen or 'no corner'}")
    if count is None:
        raise LogError(f"{path}: no reset source count, so the log is cut or from another script")
    if len(sources) != count:
        raise LogError(f"{path}: {len(sources)} reset source lines, but the log counts {count}")
    if spares is None:
        raise LogError(f"{path}: no count of planned spare flops, so the log is cut or from an earlier script")
    if spares[1] != spares[0]:
        raise LogError(f"{path}: only {spares[1]} of {spares[0]} planned spare flops have recovery and removal checks")
    counted = sum(int(row["spares"]) for row in sources.values())
    if counted != spares[0]:
        raise LogError(f"{path}: the sources reset {counted} spare flops, but {spares[0]} are planned")
    if verdict is None or verdict[1] != corner:
        raise LogError(f"{path}: no verdict line for the {corner} corner, so the run did not finish")
    return sources, verdict[0], spares


def literal(text):
    return f"``{text}``" if text not in ("-", "none") else text


def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def render(run, corners):
    slow, fast = corners["slow"][0], corners["fast"][0]
    header = ["Source", "Cell", "Clocks", "Pins", "Spares", "Recovery slow", "Removal slow", "Recovery fast",
              "Removal fast", "Register behind"]
    rows = []
    for name in sorted(slow):
        a, b = slow[name], fast[name]
        rows.append([literal(name), a["cell"], a["clocks"], a["pins"], a["spares"], a["recovery"], a["removal"],
                     b["recovery"], b["removal"], literal(a["register"])])
    unreached = [name for name in sorted(slow) if slow[name]["pins"] == "0"]
    checked = [row for row in slow.values() if row["recovery"] != "none"]
    verdicts = {verdict for _, verdict, _ in corners.values()}
    ended = ("Both corners passed" if verdicts == {"PASS"} else
             " and ".join(f"the {corner} corner {'passed' if verdict == 'PASS' else 'failed'}"
                          for corner, (_, verdict, _) in corners.items()).capitalize())
    spares = corners["slow"][2][0]
    spare_text = (f" The Spares column counts the spare flops among the pins, {spares} in all, every one of them with "
                  f"both checks." if spares else " Neither level holds spare flops.")
    title = f"Recovery and removal by reset source ({run})"
    text = (f"Flat timing of both levels in {run} traced every asynchronous reset pin back through buffers and "
            f"inverters to the cell or port that drives its tree, and timed recovery and removal at the slow and fast "
            f"corners. Slack is in ns, the worst over the source's pins. {ended}. The logs list {len(slow)} sources, "
            f"{len(checked)} of them with checks.{spare_text}")
    lines = [
        f".. Generated by scripts/reset_table.py from the flat-timing logs of {run}; edit the script, not this file.",
        "",
        title,
        "^" * len(title),
        "",
    ]
    lines += textwrap.wrap(text, 120) + [""]
    lines += table(header, rows)
    if unreached:
        note = (f"{', '.join(literal(name) for name in unreached)} reach no asynchronous reset pin. The group resets "
                "are sampled as data with their streams (the in_reset bit), so they have no recovery or removal check.")
        lines += [""] + textwrap.wrap(note, 120)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--logs", type=Path, required=True,
                        help="folder holding flat_timing_slow.log and flat_timing_fast.log")
    parser.add_argument("--run", required=True, help="name of the run that wrote the logs")
    parser.add_argument("--output", type=Path, default=Path("doc/reset_timing.rst"))
    options = parser.parse_args()

    try:
        corners = {corner: read_log(options.logs / f"flat_timing_{corner}.log", corner) for corner in CORNERS}
        if set(corners["slow"][0]) != set(corners["fast"][0]):
            only = set(corners["slow"][0]) ^ set(corners["fast"][0])
            raise LogError(f"the corners list different sources: {', '.join(sorted(only))}")
        for name, row in corners["slow"][0].items():
            other = corners["fast"][0][name]
            if (row["cell"], row["clocks"], row["pins"], row["spares"]) != \
                    (other["cell"], other["clocks"], other["pins"], other["spares"]):
                raise LogError(f"source {name} has another cell, clock, pin or spare count at the fast corner")
    except LogError as error:
        print(f"reset-table: FAIL: {error}")
        return 1

    options.output.write_text(render(options.run, corners))
    print(f"reset-table: {len(corners['slow'][0])} sources at both corners written to {options.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
