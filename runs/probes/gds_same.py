import sys
def records(path):
    data = open(path, "rb").read()
    i = 0
    while i < len(data):
        n = int.from_bytes(data[i:i+2], "big")
        kind = data[i+2]
        yield kind, data[i+4:i+n] if kind not in (0x01, 0x05) else b""  # BGNLIB, BGNSTR carry dates
        if n == 0: break
        i += n
a = list(records(sys.argv[1])); b = list(records(sys.argv[2]))
print(len(a), len(b), "records;", "equal apart from BGNLIB/BGNSTR dates" if a == b else "DIFFERENT")
