# ----------------------------------------------------------------------------
# run.py - runner of the model self-tests
# ----------------------------------------------------------------------------

import sys
import time
import traceback

from . import test_ht, test_mq, test_t1

MODULES = (test_mq, test_t1, test_ht)


def main():
    passed = failed = 0
    for module in MODULES:
        for name in sorted(dir(module)):
            test = getattr(module, name)
            if not name.startswith("test_") or not callable(test):
                continue
            start = time.time()
            try:
                test()
            except Exception:
                failed += 1
                print("FAIL %s.%s" % (module.__name__.split(".")[-1], name))
                traceback.print_exc()
                continue
            passed += 1
            print("PASS %s.%s (%.1f s)" % (module.__name__.split(".")[-1], name,
                                          time.time() - start))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 and passed else 1


if __name__ == "__main__":
    sys.exit(main())
