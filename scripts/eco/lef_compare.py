# =============================================================================
# lef_compare.py : two abstracts equal up to the order of their pins
# =============================================================================
import re
import sys


def statements(path):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        sys.exit(f"FAIL lef_compare: cannot read {path}: {error.strerror}")
    if not re.search(r"(?m)^MACRO ", text):
        sys.exit(f"FAIL lef_compare: {path} holds no MACRO")
    return re.split(r"(?m)^(?=  PIN |  OBS)", text)


# --reorder writes the revised abstract back in the base's order of
# statements once every statement has been found equal.
base, revised = sys.argv[1], sys.argv[2]
reorder = "--reorder" in sys.argv[3:]
base_parts, revised_parts = statements(base), statements(revised)
if base_parts == revised_parts:
    print(f"PASS lef_compare: {revised} equals {base}")
elif sorted(base_parts) == sorted(revised_parts):
    moved = sum(1 for one, other in zip(base_parts, revised_parts) if one != other)
    if reorder:
        order = {part: index for index, part in enumerate(base_parts)}
        with open(revised, "w") as lef:
            lef.write("".join(sorted(revised_parts, key=lambda part: order[part])))
        print(f"PASS lef_compare: {revised} equals {base}; its {moved} moved statements are put in the base's order")
    else:
        print(f"PASS lef_compare: {revised} equals {base} but for the order of its pins ({moved} statements moved)")
else:
    missing = [part.split("\n", 1)[0].strip() for part in base_parts if part not in revised_parts]
    added = [part.split("\n", 1)[0].strip() for part in revised_parts if part not in base_parts]
    print(f"FAIL lef_compare: {revised} differs from {base}: {len(missing)} statements changed or missing "
          f"(first: {missing[:3]}), {len(added)} new (first: {added[:3]})")
    sys.exit(1)
