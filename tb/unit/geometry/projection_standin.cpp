// C++ side of the projection stand-in: the model's projection of three 40-bit rows
#include "geometry_internal.h"

extern "C" void projection_standin(long long qx, long long qy, long long qz, int k1, int k3, int k5, int k7, int k9,
                                   int center_x, int center_y, int scale_x, int scale_y, int width, int height,
                                   int* u_out, int* v_out, int* covered_out, int* lens_out)
{
    using namespace svm::geometry;
    CameraRegisters camera;
    camera.poly = {k1, k3, k5, k7, k9};
    camera.center_x = center_x;
    camera.center_y = center_y;
    camera.scale_x = scale_x;
    camera.scale_y = scale_y;
    ProjectionDetail detail = project_detail(camera, {int64_t(qx), int64_t(qy), int64_t(qz)}, width, height,
                                             ViewGeometry::Fault::none);
    *u_out = detail.valid ? detail.u : 0;
    *v_out = detail.valid ? detail.v : 0;
    *covered_out = detail.valid && detail.inside;
    *lens_out = detail.valid ? int(detail.lens) : 0;
}
