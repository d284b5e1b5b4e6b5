import multiprocessing
import os

from model import geometry, pixel, registers, regression, scenes, stamp

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")
TABLE = os.path.join(CASES, "release12_frames.tsv")
CURRENT = type("Package", (), {"geometry": geometry, "pixel": pixel, "registers": registers, "scenes": scenes,
                               "stamp": stamp})


def chosen_frames(row):
    # full-size scenes are compared on their first frame, every frame with MODEL_ALL_FRAMES=1
    return row["geometry"] == "ci" or row["frame"] == "0" or os.environ.get("MODEL_ALL_FRAMES") == "1"


def frames_of(job):
    scene, mode, frames = job
    return regression.scene_frames(CURRENT, CASES, scene, mode, frames)


def test_table_lists_every_scene_and_mode():
    rows = regression.read_table(TABLE)
    listed = {(row["scene"], int(row["mode"]), int(row["frame"])) for row in rows}
    assert len(listed) == len(rows)
    for name in regression.scene_names(CASES):
        scene = scenes.load_scene(os.path.join(CASES, name + ".json"))
        for mode in regression.MODES:
            frames = {frame for scene_name, row_mode, frame in listed if scene_name == name and row_mode == mode}
            assert frames == set(range(int(scene.get("frames", 1)))), (name, mode)


def test_builtin_modes_equal_release12():
    expected = [row for row in regression.read_table(TABLE) if chosen_frames(row)]
    jobs = {}
    for row in expected:
        jobs.setdefault((row["scene"], int(row["mode"])), []).append(int(row["frame"]))
    # slowest first, so that the full-size scenes spread over the workers
    work = sorted(((scene, mode, frames) for (scene, mode), frames in jobs.items()),
                  key=lambda job: job[0].startswith("ci_"))
    workers = int(os.environ.get("MODEL_TEST_JOBS", min(6, os.cpu_count() or 1)))
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        actual = [row for rows in pool.map(frames_of, work, chunksize=1) for row in rows]
    wrong = regression.differences(expected, actual)
    assert not wrong, "\n".join(wrong)
    assert len(actual) == len(expected) >= 3 * len(regression.scene_names(CASES))
