# Text of generated reStructuredText pages

import textwrap


def wrapped(lines):
    """Fill the paragraphs of a page to 79 columns, leaving tables and directives alone."""
    result = []
    for line in lines:
        if len(line) > 79 and line.endswith(".") and not line.startswith(".."):
            result += textwrap.wrap(line, 79, break_on_hyphens=False)
        else:
            result.append(line)
    return result


def rst_table(rows):
    """Return a simple table whose first row is the header."""
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]
