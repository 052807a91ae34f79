#!/usr/bin/python3
import io
import re
import sys

import docutils.core

MESSAGE = re.compile(r"\((WARNING|ERROR|SEVERE)/[234]\)")


def messages_of(path):
    """Headline of every docutils message of level warning or worse in one document."""
    stream = io.StringIO()
    settings = {"report_level": 2, "halt_level": 5, "warning_stream": stream}
    try:
        with open(path, encoding="utf-8") as source:
            text = source.read()
        docutils.core.publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:
        return [f"{path}: not parsed ({type(error).__name__}: {error})"]

    output = stream.getvalue()
    found = [line for line in output.splitlines() if MESSAGE.search(line)]
    if output.strip() and not found:
        found = [f"{path}: unrecognised docutils output: {output.strip().splitlines()[0]}"]
    return found


def main():
    paths = sys.argv[1:]
    if not paths:
        print("FAIL no document given")
        return 1

    failed = 0
    for path in paths:
        found = messages_of(path)
        if found:
            failed += 1
            print(f"FAIL {path}")
            for line in found:
                print(f"  {line}")
        else:
            print(f"ok   {path}")

    print(f"{len(paths) - failed} of {len(paths)} documents clean (docutils {docutils.__version__})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
