"""Copy a placed lane DEF with the pin ring_in_data[0] moved onto M5, for the check's own test."""
import re
import sys


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    pattern = re.compile(r"(- ring_in_data\\?\[0\\?\] .*?\+ LAYER )M4", re.S)
    text, count = pattern.subn(r"\1M5", text, count=1)
    if count != 1:
        sys.exit(f"{source}: no ring_in_data[0] pin on M4")
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
