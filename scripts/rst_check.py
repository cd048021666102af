#!/usr/bin/env python3
# ============================================================================
# rst_check.py : committed reStructuredText read by docutils
# ============================================================================

import argparse
import io
import re
import subprocess
import sys

import docutils.nodes
from docutils.core import publish_doctree

UNDERLINE = re.compile(r"([=\-~^\"'`#*+])\1{2,}")


def lost_titles(lines):
    """Titles that docutils folds into the paragraph above, for want of a blank line."""
    lost = []
    for index in range(1, len(lines) - 1):
        title, underline, above = lines[index].strip(), lines[index + 1].strip(), lines[index - 1].strip()
        if title and not UNDERLINE.fullmatch(title) and UNDERLINE.fullmatch(underline) \
                and len(underline) >= len(title) and above and not UNDERLINE.fullmatch(above):
            lost.append((index + 1, title))
    return lost


def main():
    parser = argparse.ArgumentParser(description="Read every committed .rst file with docutils.")
    parser.add_argument("files", nargs="*", help="files to read (default: every .rst file that git lists)")
    arguments = parser.parse_args()

    files = arguments.files or subprocess.run(["git", "ls-files", "*.rst"], capture_output=True, text=True,
                                              check=True).stdout.split()
    if not files:
        print("FAIL no .rst file to read")
        return 1

    failed = 0
    for name in files:
        text = open(name, encoding="utf-8").read()
        messages = io.StringIO()
        tree = publish_doctree(text, source_path=name,
                               settings_overrides={"warning_stream": messages, "report_level": 2,
                                                   "halt_level": 5, "file_insertion_enabled": False})
        problems = [line for line in messages.getvalue().splitlines() if re.match(rf"{re.escape(name)}:\d+:", line)]
        problems += [f"{name}:{line}: title without a blank line above: {title}"
                     for line, title in lost_titles(text.splitlines())]
        if problems:
            failed += 1
            print("\n".join(f"FAIL {problem}" for problem in problems))
        else:
            sections = len(list(tree.findall(docutils.nodes.section)))
            print(f"PASS {name}: {sections} sections")
    print(f"{len(files)} files, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
