import json
import pathlib
import shutil
import sys

cases_file = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])

# Revision A's design and bench, or another design file with its own bench.
if len(sys.argv) > 3:
    design = json.loads(pathlib.Path(sys.argv[3]).read_text())
    bench_files = design["bench"]["files"] + [line.strip() for line in
                                              pathlib.Path("tb/models.f").read_text().splitlines() if line.strip()]
else:
    design = json.loads(pathlib.Path("design.json").read_text())
    bench_files = [line.strip() for name in ("tb/models.f", "tb/bench.f")
                   for line in pathlib.Path(name).read_text().splitlines() if line.strip()]

names = []
for line in cases_file.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    fields = line.split("\t")
    name, path, rule, text, replacement = fields[:5]
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    for source in design["files"]:
        shutil.copy(source, folder / "rtl")

    # A case whose text is missing or ambiguous would test nothing.
    target = folder / "rtl" / pathlib.Path(path).name
    body = target.read_text()
    if body.count(text) != 1:
        sys.exit(f"{name}: '{text}' found {body.count(text)} times in {path}")
    target.write_text(body.replace(text, replacement))

    rtl = [str((folder / "rtl" / pathlib.Path(f).name).resolve()) for f in design["files"]]
    (folder / "rtl.f").write_text("\n".join(rtl + bench_files) + "\n")
    (folder / "rule").write_text(rule + "\n")
    if len(fields) > 5:
        (folder / "run").write_text(fields[5] + "\n")
    names.append(name)

(out / "cases").write_text("\n".join(names) + "\n")
