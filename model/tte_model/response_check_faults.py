import os
import subprocess
import sys

TIME_LIMIT = 60

script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "response_check.py")


def run(arguments):
    try:
        result = subprocess.run([sys.executable, script] + arguments, capture_output=True,
                                text=True, timeout=TIME_LIMIT)
    except subprocess.TimeoutExpired:
        return None, ""
    return result.returncode, result.stdout + result.stderr


def read_codes(path):
    codes = []
    with open(path) as source:
        for line in source:
            fields = line.split("#", 1)[0].split()
            if fields:
                codes.append((fields[0], fields[1], fields[2], fields[3:]))
    return codes


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: response_check_faults.py CODES")
    try:
        codes = read_codes(sys.argv[1])
    except (OSError, IndexError) as error:
        print("FAULTS FAIL: cannot read %s (%s)" % (sys.argv[1], error))
        return 1
    if not codes:
        print("FAULTS FAIL: no weak code in %s" % sys.argv[1])
        return 1
    failed = False

    # specified code
    status, output = run([])
    print(output, end="")
    if status != 0 or "RESPONSE CODE PASS" not in output:
        print("FAULTS FAIL: the specified code does not pass (exit %s)" % status)
        failed = True

    # weak codes
    for poly, init, prop, words in codes:
        status, output = run(["--poly", poly, "--init", init])
        print(output, end="")
        lines = output.splitlines()
        reported = [line for line in lines if line.startswith("FAIL %s:" % prop)]
        if status is None:
            print("FAULTS FAIL: %s %s did not finish in %d s" % (poly, init, TIME_LIMIT))
            failed = True
        elif status == 0:
            print("FAULTS FAIL: %s %s passed every property" % (poly, init))
            failed = True
        elif status != 1 or not lines or not lines[-1].startswith("RESPONSE CODE FAIL"):
            print("FAULTS FAIL: %s %s ended with exit %s and no verdict" % (poly, init, status))
            failed = True
        elif not reported:
            print("FAULTS FAIL: %s %s passed the %s property" % (poly, init, prop))
            failed = True
        for expected in words:
            if not any(expected.lower() in line.split() for line in reported):
                print("FAULTS FAIL: %s %s does not name %s" % (poly, init, expected))
                failed = True

    if failed:
        return 1
    print("response code check failed on all %d weak codes and passed the specified one" % len(codes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
