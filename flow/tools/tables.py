"""Tables shared by the project's own timing drivers (flat_run.py, final_reports.py)."""
import csv

INSTANCES = ['u_chan0', 'u_chan1', 'u_chan2', 'u_chan3']


def number(text):
    """A figure of a table, or None where the text is not a number."""
    try:
        return float(text)
    except (TypeError, ValueError):
        return None


def read_table(path):
    with open(path, newline='') as handle:
        return list(csv.DictReader(handle, delimiter='\t'))


def limit_verdict(value, limit_text):
    """The verdict a clock row must carry: INFO without a limit ('-'), PASS
    or FAIL against its limit, None where the limit does not parse."""
    limit = number(limit_text)
    if limit is None:
        return 'INFO' if limit_text == '-' else None
    return 'PASS' if value is not None and abs(value) <= limit else 'FAIL'
