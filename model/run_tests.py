#!/usr/bin/env python3
# Model self-test runner

import pathlib
import sys
import unittest


def main():
    sys.dont_write_bytecode = True
    here = pathlib.Path(__file__).resolve().parent
    suite = unittest.defaultTestLoader.discover(str(here), pattern="test_*.py",
                                                top_level_dir=str(here))
    result = unittest.TextTestRunner(verbosity=2, stream=sys.stdout).run(suite)

    # Count skips as failures, because a check that did not run proves nothing
    failed = set()
    for test, _ in result.failures + result.errors + result.skipped:
        failed.add(getattr(test, "test_case", test).id())
    for test in result.unexpectedSuccesses:
        failed.add(test.id())
    passed = result.testsRun - len(failed)
    print(f"{passed} passed, {len(failed)} failed")
    if result.testsRun == 0 or failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
