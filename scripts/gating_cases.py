import json
import pathlib
import shutil
import sys

cases_file = pathlib.Path(sys.argv[1])
out = pathlib.Path(sys.argv[2])
design = json.loads(pathlib.Path("design.json").read_text())
bench_files = [line.strip() for name in ("tb/models.f", "tb/bench.f")
               for line in pathlib.Path(name).read_text().splitlines() if line.strip()]

names = []
for line in cases_file.read_text().splitlines():
    if not line.strip() or line.startswith("#"):
        continue
    name, path, rule, text, replacement = line.split("\t")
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
    names.append(name)

(out / "cases").write_text("\n".join(names) + "\n")
