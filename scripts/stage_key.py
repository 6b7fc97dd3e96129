import argparse
import hashlib
import json
import re
import sys


def settings_sections(path, names):
    sections = {}
    current = None
    for line in open(path):
        match = re.match(r"^# ([A-Z][A-Z ]+)$", line.rstrip("\n"))
        if match:
            current = match.group(1)
            sections.setdefault(current, "")
            continue
        if current is not None:
            sections[current] += line
    missing = [name for name in names if name not in sections]
    if missing:
        sys.exit(f"stage_key: no section {', '.join(missing)} in {path}")
    return "".join(f"# {name}\n{sections[name]}" for name in names)


def main():
    parser = argparse.ArgumentParser(description="Write a stage's content key, touching the file only when the key changes.")
    parser.add_argument("key")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--sections", default="", help="settings sections the stage reads, separated by commas")
    parser.add_argument("--text", action="append", default=[], help="further text that the key covers")
    parser.add_argument("--design", help="design JSON whose RTL files the key covers")
    parser.add_argument("files", nargs="*")
    arguments = parser.parse_intermixed_args()

    files = list(arguments.files)
    texts = list(arguments.text)
    if arguments.design:
        # Only the top and the RTL file list count; bench runs do not change synthesis.
        design = json.load(open(arguments.design))
        texts.append(json.dumps({"top": design["top"], "files": design["files"]}))
        files.extend(design["files"])

    digest = hashlib.sha256()
    lines = []
    for path in files:
        with open(path, "rb") as handle:
            content = hashlib.sha256(handle.read()).hexdigest()
        lines.append(f"{content}  {path}")
    sections = [name.strip() for name in arguments.sections.split(",") if name.strip()]
    if sections:
        lines.append(hashlib.sha256(settings_sections(arguments.settings, sections).encode()).hexdigest() + "  settings " + " ".join(sections))
    for text in texts:
        lines.append(hashlib.sha256(text.encode()).hexdigest() + "  text")
    key = "\n".join(lines) + "\n"

    try:
        old = open(arguments.key).read()
    except FileNotFoundError:
        old = None
    if old != key:
        with open(arguments.key, "w") as handle:
            handle.write(key)
        print(f"stage_key: {arguments.key} changed")


if __name__ == "__main__":
    main()
