#!/usr/bin/env python3
"""Run the model tests without pytest."""

import importlib
import pathlib
import sys
import time
import traceback

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))


def main():
    passed = failed = 0
    for path in sorted(HERE.glob("test_*.py")):
        module = importlib.import_module(path.stem)
        for name in sorted(dir(module)):
            function = getattr(module, name)
            if not (name.startswith("test_") and callable(function)):
                continue
            started = time.time()
            try:
                function()
            except Exception:
                failed += 1
                print("FAIL %s.%s" % (path.stem, name))
                traceback.print_exc()
            else:
                passed += 1
                print("ok   %s.%s (%.1f s)" % (path.stem, name, time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
