#!/usr/bin/env python3
# ---------------------------------------------------------------
# check_grade.py  grade Liberty copies only tighten the kit
# ---------------------------------------------------------------
import argparse
import re
import sys
from concurrent.futures import ProcessPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
import grade  # noqa: E402

TOKEN = re.compile(r'"[^"]*"|[{}():;,]|[^\s{}():;,"\\]+')
COMMENT = re.compile(r"/\*.*?\*/", re.S)

LOWER_IS_TIGHTER = {"max_transition", "default_max_transition", "max_capacitance", "default_max_capacitance",
                    "max_fanout", "default_max_fanout"}
HIGHER_IS_TIGHTER = {"min_period", "min_pulse_width_high", "min_pulse_width_low"}
TIMING_TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
SHOWN = 12


def tokens(path):
    return TOKEN.findall(COMMENT.sub(" ", grade.read(path)))


def numbers(token):
    return [float(word) for word in token.strip('"').replace("\\", " ").split(",") if word.strip()]


def numeric(*words):
    try:
        return all(numbers(word) for word in words)
    except ValueError:
        return False


def group_at(words, brace):
    """The group that the brace opens, as kind(args)."""
    start = brace - 2
    while words[start] != "(":
        start -= 1
    return words[start - 1], "".join(words[start + 1:brace - 1])


def attribute_at(words, index):
    if words[index - 1] == ":":
        return words[index - 2]
    start = index - 1
    while words[start] != "(":
        start -= 1
    return words[start - 1]


def stacks(words, wanted):
    """{index: enclosing groups} for the wanted indices, in one pass over the braces."""
    marks = sorted([i for i, word in enumerate(words) if word == "{" or word == "}"] + list(wanted))
    stack, found, wanted = [], {}, set(wanted)
    for index in marks:
        if index in wanted:
            found[index] = list(stack)
        elif words[index] == "{":
            stack.append(group_at(words, index))
        else:
            stack.pop()
    return found


def where(stack, name):
    shown = [f"{kind}({args})" if args else kind for kind, args in stack[1:]]
    return " ".join(shown + [name]).strip()


def judge(kit_word, copy_word, stack, name):
    """The complaint about one changed token, or None where it tightens."""
    try:
        before, after = numbers(kit_word), numbers(copy_word)
    except ValueError:
        return f"changed from {kit_word} to {copy_word}"
    if len(before) != len(after):
        return "table size changed"
    in_timing = len(stack) >= 2 and stack[-1][0] in TIMING_TABLES and stack[-2][0] == "timing"
    if name == "values" and in_timing:
        faster = sum(new < old for old, new in zip(before, after))
        return f"{faster} entries faster than the kit" if faster else None
    if name in LOWER_IS_TIGHTER and len(before) == 1:
        return f"limit loosened from {kit_word} to {copy_word}" if after[0] > before[0] else None
    if name in HIGHER_IS_TIGHTER and len(before) == 1:
        return f"limit loosened from {kit_word} to {copy_word}" if after[0] < before[0] else None
    return f"changed from {kit_word} to {copy_word}"


def capped(words):
    """Complaints where the copy allows a transition above the grade's cap."""
    unit = next((words[i + 2] for i, word in enumerate(words[:400]) if word == "time_unit" and words[i + 1] == ":"), None)
    if unit not in ('"1ps"', '"1ns"'):
        return [f"time_unit is {unit}, not 1ps or 1ns"]
    cap = grade.TRANSITION_PS if unit == '"1ps"' else grade.TRANSITION_PS / 1000
    limits = [(word, words[i + 2]) for i, word in enumerate(words) if word.endswith("max_transition") and words[i + 1] == ":"]
    found = [f"{word} {value} is above the cap of {cap:g}" for word, value in limits if float(value) > cap]
    if not any(word == "default_max_transition" for word, _ in limits):
        found.append("no default_max_transition")
    return found


def compare(source, folder):
    copy = folder / grade.copy_name(source)
    if not copy.is_file():
        return copy.name, ["missing from the grade"], ""
    try:
        return copy.name, *differences(source, copy)
    except (OSError, ValueError, IndexError, StopIteration) as error:
        return copy.name, [f"can't be compared: {error!r}"], ""


def differences(source, copy):
    kit_words, copy_words = tokens(source), tokens(copy)
    problems = capped(copy_words)

    if len(kit_words) != len(copy_words):
        shorter = min(len(kit_words), len(copy_words))
        first = next((i for i in range(shorter) if kit_words[i] != copy_words[i] and not numeric(kit_words[i], copy_words[i])), shorter)
        if first == len(kit_words):
            problems.append("the copy goes on past the end of the kit's file")
            return problems, ""
        stack = stacks(kit_words, [first])[first]
        found = copy_words[first][:40] if first < len(copy_words) else "the end of the file"
        problems.append(f"{where(stack, '')}: the kit has {kit_words[first][:40]} where the copy has {found}, "
                        f"so cells, pins or arcs differ")
        return problems, ""

    changed = [i for i, pair in enumerate(zip(kit_words, copy_words)) if pair[0] != pair[1]]
    context = stacks(kit_words, changed)
    tightened = 0
    for index in changed:
        name = attribute_at(kit_words, index)
        complaint = judge(kit_words[index], copy_words[index], context[index], name)
        if complaint:
            problems.append(f"{where(context[index], name)}: {complaint}")
        else:
            tightened += 1

    counts = {kind: sum(word == kind and kit_words[i + 1] == "(" for i, word in enumerate(kit_words))
              for kind in ("cell", "pin", "bus", "timing")}
    summary = (f"{counts['cell']} cells, {counts['pin'] + counts['bus']} pins and buses, {counts['timing']} arcs as in the kit, "
               f"{tightened} values tightened")
    return problems, summary


def main():
    parser = argparse.ArgumentParser(description="Compare the grade's Liberty copies with the kit.")
    parser.add_argument("--grade", type=Path, default=ROOT / "build" / "grade")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    files = grade.sources(grade.kit_folder())
    missing = [path.name for path in files if not path.is_file()]
    if missing:
        sys.exit(f"check_grade: the kit lacks {', '.join(missing)}")

    failed = 0
    with ProcessPoolExecutor(max_workers=args.jobs) as pool:
        for name, problems, summary in pool.map(compare, files, [args.grade] * len(files)):
            if problems:
                failed += 1
                print(f"FAIL {name}: {len(problems)} problems")
                for problem in problems[:SHOWN]:
                    print(f"    {problem}")
            else:
                print(f"ok   {name}: {summary}")

    print(f"{len(files) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
