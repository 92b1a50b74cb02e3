import sys
import traceback


def verdict(name, faults, figure):
    """Print the faults and the one result line, and end with 1 on a fault."""
    for fault in faults:
        print(f"{name}: {fault}")
    print(f"CHECK {name} {'FAIL' if faults else 'PASS'} {figure}")
    sys.exit(1 if faults else 0)


def run(name, main, *args):
    """Run a check so that a crash, too, ends in a FAIL line."""
    try:
        main(*args)
    except SystemExit:
        raise
    except Exception as error:
        traceback.print_exc(file=sys.stdout)
        verdict(name, [f"crashed: {error}"], "not measured")
