#!/usr/bin/env python3
# ----------------------------------------------------------------------
# compare_release.py   Rebuilt release against its recorded figures
# ----------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import struct
import sys

# runs/signoff.csv holds each figure to six significant digits.
DIGITS = '.6g'


def fail(message):
    print('compare FAIL: %s' % message)
    sys.exit(1)


def read_figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail('%s not read (%s)' % (path, error))
    figures = report.get('figures')
    if not isinstance(figures, dict) or not figures:
        fail('%s has no figures' % path)
    return report.get('verdict'), figures


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, 'rb') as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b''):
                hasher.update(chunk)
    except OSError as error:
        fail('%s not read (%s)' % (path, error))
    return hasher.hexdigest()


# GDS records whose data are the time of writing: BGNLIB and BGNSTR
GDS_TIME_RECORDS = (0x01, 0x05)


def gds_digest(path):
    """Digest of a GDS stream with its time stamps cleared; a broken record is an error."""
    try:
        with open(path, 'rb') as handle:
            data = bytearray(handle.read())
    except OSError as error:
        fail('%s not read (%s)' % (path, error))
    at = 0
    stamps = 0
    while at < len(data):
        if at + 4 > len(data):
            fail('%s: record header cut off at byte %d' % (path, at))
        length, record = struct.unpack('>HB', bytes(data[at:at + 3]))
        if length < 4 or at + length > len(data):
            fail('%s: record of %d bytes at byte %d' % (path, length, at))
        if record in GDS_TIME_RECORDS:
            data[at + 4:at + length] = bytes(length - 4)
            stamps += 1
        at += length
        if record == 0x04:  # ENDLIB
            break
    if stamps == 0:
        fail('%s: no library or structure record' % path)
    return hashlib.sha256(data[:at]).hexdigest()


# ======================================================================
# Comparisons
# ======================================================================

def compare_record(figures, record_path, name):
    """Every row of the record against the rebuilt figure, at the record's digits."""
    differences = []
    rows = 0
    try:
        with open(record_path) as handle:
            for row in csv.DictReader(handle):
                if set(row) != {'name', 'figure', 'value'} or None in row.values():
                    fail('%s: unparsed row %s' % (record_path, row))
                if row['name'] != name:
                    continue
                rows += 1
                value = figures.get(row['figure'])
                if value is None:
                    differences.append('%s: recorded %s, not in the report' % (row['figure'], row['value']))
                    continue
                rebuilt = format(value, DIGITS)
                status = 'same' if rebuilt == row['value'] else 'DIFFERENT'
                print('record  %-26s %14s %14s  %s' % (row['figure'], row['value'], rebuilt, status))
                if rebuilt != row['value']:
                    differences.append('%s: recorded %s, rebuilt %s' % (row['figure'], row['value'], rebuilt))
    except OSError as error:
        fail('%s not read (%s)' % (record_path, error))
    if rows == 0:
        fail('%s has no row of %s' % (record_path, name))
    return rows, differences


def compare_reports(figures, reference, ignored):
    """Every figure of both sign-off reports, exactly, run times aside."""
    differences = []
    for key in sorted((set(figures) | set(reference)) - set(ignored)):
        if key not in figures or key not in reference:
            differences.append('%s: only in the %s report' % (key, 'reference' if key in reference else 'rebuilt'))
            continue
        if figures[key] != reference[key]:
            differences.append('%s: reference %r, rebuilt %r' % (key, reference[key], figures[key]))
    return len((set(figures) | set(reference)) - set(ignored)), differences


def compare_files(pairs, reader=digest, kind='file'):
    differences = []
    for rebuilt, reference in pairs:
        same = reader(rebuilt) == reader(reference)
        print('%-7s %-60s %s' % (kind, rebuilt, 'same' if same else 'DIFFERENT'))
        if not same:
            differences.append('%s differs from %s' % (rebuilt, reference))
    return differences


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--report', required=True, help="the rebuilt sign-off run's report.json")
    parser.add_argument('--record', required=True, help='runs/signoff.csv of the release commit')
    parser.add_argument('--name', default='zurna_dbe')
    parser.add_argument('--reference-report', help="the release build's own report.json")
    parser.add_argument('--ignore', nargs='*', default=['rtl_simulation_s'],
                        help='report figures that are run times')
    parser.add_argument('--same', nargs=2, action='append', default=[], metavar=('REBUILT', 'REFERENCE'),
                        help='files that must be equal byte for byte')
    parser.add_argument('--same-gds', nargs=2, action='append', default=[], metavar=('REBUILT', 'REFERENCE'),
                        help='GDS files that must be equal apart from their time stamps')
    args = parser.parse_args()

    verdict, figures = read_figures(args.report)
    print('verdict %s' % verdict)
    rows, differences = compare_record(figures, args.record, args.name)
    compared = '%d recorded rows' % rows
    if args.reference_report:
        _, reference = read_figures(args.reference_report)
        count, more = compare_reports(figures, reference, args.ignore)
        differences += more
        compared += ', %d report figures' % count
    differences += compare_files(args.same)
    differences += compare_files(args.same_gds, gds_digest, 'gds')
    compared += ', %d files' % (len(args.same) + len(args.same_gds))

    if differences:
        for difference in differences:
            print('  ' + difference)
        fail('%d differences in %s' % (len(differences), compared))
    print('compare PASS: %s equal' % compared)


if __name__ == '__main__':
    main()
