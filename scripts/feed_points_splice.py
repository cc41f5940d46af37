import sys

# Replaces the sources.VDD and sources.VSS tables of a sign-off configuration
# with those that scripts/feed_points.tcl wrote, or with --check, fails when
# they differ.
config, generated = sys.argv[1], sys.argv[2]
check = len(sys.argv) > 3 and sys.argv[3] == "--check"
text = open(config).read()
new = open(generated).read()
if "sources.VDD = [" not in new or "sources.VSS = [" not in new:
    sys.exit(f"feed points: no sources in {generated}")
start = text.find("sources.VDD = [")
end = text.find("\n]\n", text.find("sources.VSS = ["))
if start < 0 or end < 0:
    sys.exit(f"feed points: no sources tables in {config}")
old = text[start:end + 3]
if check:
    if old.strip() != new.strip():
        sys.exit(f"feed points: {config} differs from the grid's feed points in {generated}; run make feed-points")
    print(f"feed points: {config} matches the grid")
else:
    open(config, "w").write(text[:start] + new.rstrip("\n") + "\n" + text[end + 3:])
    print(f"feed points: {config} rewritten")
